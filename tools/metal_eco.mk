# synthesis of the metal-only ECO's patched RTL, whose netlist the ECO layout is proved against
ECO_SYNTHESIS = gatesyn --run-record $(abspath $(ECO_BUILD))/synth/run.json $(CURDIR)/tools/synth.tcl
