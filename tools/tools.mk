# synthesis, place and route; the rest of the flow names no tool of its own

# the run record makes a constraint that fails end the run with a nonzero status
SYNTHESIS = gatesyn --run-record $(abspath $(BUILD))/synth/run.json $(CURDIR)/tools/synth.tcl
LAYOUT = laypnr -exit

SYNTH_LIBS = $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(IO_LIB_EMPTY) $(SRAM_LIBS_SLOW)

export SYNTH_LIBS
