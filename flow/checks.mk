# the project's own layout checks, beside sign-off; results in CHECKS_DIR

CHECKS_DIR ?= build/checks
CHECK_THREADS := 4
CHECK_LIBS_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
CHECK_LEFS := $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
TIMER := openroad -exit -no_init

# the final layout once it exists, the placed one until then
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/final/$(TOP).def),final,place)
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CHECK_CHAINS ?= $(BUILD)/$(CHECK_STAGE)/scan_chains.txt
CHECK_NETLIST ?= $(CHECKS_DIR)/$(CHECK_STAGE)/$(TOP).v
UTILIZATION_DEF ?= $(BUILD)/floorplan/$(TOP).def

# sign-off's own extraction where a sign-off run has left it, else the flow's final one at both corners
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_OUT)/parasitics/*.spef)
FLOW_SPEF := $(BUILD)/final/$(TOP).spef
CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(if $(SIGNOFF_SPEF),\
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(corner)=$(SIGNOFF_OUT)/parasitics/$(corner).spef),\
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(corner)=$(FLOW_SPEF))))

.PHONY: checks scan-shift flat-timing port-skew utilization checks-selftest

checks: scan-shift fourstate flat-timing port-skew utilization

# netlist of the layout, written from its DEF in a scratch session, unless a netlist is given
ifeq ($(origin CHECK_NETLIST),file)
$(CHECK_NETLIST): $(CHECK_DEF) scripts/netlist_from_def.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(TIMER) scripts/netlist_from_def.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -20 $(@D)/netlist.log; exit 1)
endif

# two-state cell models from the typical Liberty, with stubs for memories and pad cells
$(CHECKS_DIR)/$(CHECK_STAGE)/liberty_cells.v: $(CHECK_NETLIST) scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py $< -o $@ --liberty $(CHECK_LIBS_TYP) --lef $(CHECK_LEFS)

scan-shift: $(CHECK_NETLIST) $(CHECKS_DIR)/$(CHECK_STAGE)/liberty_cells.v
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --models $(CHECKS_DIR)/$(CHECK_STAGE)/liberty_cells.v \
	  --bench tests/gates/scan_shift_tb.sv --work $(CHECKS_DIR)/$(CHECK_STAGE)/scan --threads $(CHECK_THREADS)

flat-timing: $(CHECK_DEF) $(IO_FILLER_LIB)
	python3 scripts/flat_timing.py $(CHECK_DEF) --work $(CHECKS_DIR)/$(CHECK_STAGE)/flat_timing --threads $(CHECK_THREADS) \
	  --timer "$(TIMER)" --signoff-report $(SIGNOFF_OUT)/report.json \
	  $(if $(CHECK_SPEF),--spef $(filter-out typ%,$(CHECK_SPEF)))

port-skew: $(CHECK_DEF) $(IO_FILLER_LIB)
	python3 scripts/port_skew.py $(CHECK_DEF) --work $(CHECKS_DIR)/$(CHECK_STAGE)/port_skew --threads $(CHECK_THREADS) \
	  --timer "$(TIMER)" $(if $(CHECK_SPEF),--spef $(CHECK_SPEF))

# starting utilization is that of the synthesized cells and the macros in the floorplan, before scan,
# repair, the clock trees, decap, spares and fill
utilization: $(UTILIZATION_DEF)
	python3 scripts/utilization.py $< --lef $(CHECK_LEFS) $(if $(wildcard $(BUILD)/synth/stats.txt),--synthesis-stats $(BUILD)/synth/stats.txt)

# each check must fail on its faulty input
checks-selftest: $(IO_FILLER_LIB)
	python3 tests/test_checks.py

include tools/fourstate.mk
include tools/activity.mk
