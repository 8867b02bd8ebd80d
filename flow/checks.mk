# the project's own layout checks, beside sign-off; results in CHECKS_DIR

CHECKS_DIR ?= build/checks
CHECK_THREADS := 4
CHECK_LIBS_TYP := $(STDCELL_LIB_TYP) $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
CHECK_LEFS := $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
TIMER := openroad -exit -no_init

# the final layout once it exists, the placed one until then
CHECK_STAGE ?= $(if $(wildcard $(BUILD)/final/$(TOP).def),final,place)
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def
CHECK_CHAINS ?= $(BUILD)/$(CHECK_STAGE)/scan_chains.txt
CHECK_NETLIST ?= $(CHECKS_DIR)/$(CHECK_STAGE)/$(TOP).v
UTILIZATION_DEF ?= $(BUILD)/floorplan/$(TOP).def

# parasitics by corner: a release reads those of its own sign-off run and fails without them, other runs
# take sign-off's where a run has left them, else the flow's of the final layout
SIGNOFF_OUT ?= build/signoff/$(TOP)
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_SPEF = $(patsubst %,$(SIGNOFF_OUT)/parasitics/%.spef,$(SPEF_CORNERS))
FLOW_SPEF = $(patsubst %,$(BUILD)/final/$(TOP)_%.spef,slow typ fast)
FLOW_SINGLE_SPEF = $(BUILD)/final/$(TOP).spef
by_corner = $(join $(addsuffix =,$(SPEF_CORNERS)),$(1))
missing = $(filter-out $(wildcard $(1)),$(1))

ifeq ($(REQUIRE_SIGNOFF_SPEF),1)
CHECK_SPEF := $(call by_corner,$(SIGNOFF_SPEF))
SPEF_ORIGIN := signoff
else ifdef CHECK_SPEF
SPEF_ORIGIN := given
else ifneq ($(CHECK_STAGE),final)
# the placed layout is timed without parasitics
else ifeq ($(call missing,$(SIGNOFF_SPEF)),)
CHECK_SPEF := $(call by_corner,$(SIGNOFF_SPEF))
SPEF_ORIGIN := signoff
else ifeq ($(call missing,$(FLOW_SPEF)),)
CHECK_SPEF := $(call by_corner,$(FLOW_SPEF))
SPEF_ORIGIN := flow
else
CHECK_SPEF := $(call by_corner,$(FLOW_SINGLE_SPEF) $(FLOW_SINGLE_SPEF) $(FLOW_SINGLE_SPEF))
SPEF_ORIGIN := flow-single
endif
SPEF_OPTIONS = $(if $(CHECK_SPEF),--spef $(CHECK_SPEF) --spef-origin $(SPEF_ORIGIN)) \
  $(if $(filter 1,$(REQUIRE_SIGNOFF_SPEF)),--require-spef)

.PHONY: checks scan-shift flat-timing port-skew port-timing utilization checks-selftest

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
	  --bench tests/gates/scan_shift_tb.sv --work $(CHECKS_DIR)/$(CHECK_STAGE)/scan --threads $(CHECK_THREADS) \
	  $(if $(filter iboc_single,$(TOP)),--define IBOC_SINGLE)

flat-timing: $(CHECK_DEF) $(IO_FILLER_LIB)
	python3 scripts/flat_timing.py $(CHECK_DEF) --work $(CHECKS_DIR)/$(CHECK_STAGE)/flat_timing --threads $(CHECK_THREADS) \
	  --timer "$(TIMER)" --signoff-report $(SIGNOFF_OUT)/report.json $(if $(filter 1,$(REQUIRE_SIGNOFF_REPORT)),--require-signoff-report) \
	  $(SPEF_OPTIONS)

port-skew: $(CHECK_DEF) $(IO_FILLER_LIB)
	python3 scripts/port_skew.py $(CHECK_DEF) --work $(CHECKS_DIR)/$(CHECK_STAGE)/port_skew --threads $(CHECK_THREADS) \
	  --timer "$(TIMER)" $(SPEF_OPTIONS)

# board timing of every port at the three corners, on the given or sign-off parasitics
port-timing: $(CHECK_DEF) $(IO_FILLER_LIB)
	python3 scripts/timing_ports.py $(CHECK_DEF) --work $(CHECKS_DIR)/$(CHECK_STAGE)/port_timing --threads $(CHECK_THREADS) \
	  --timer "$(TIMER)" --spef $(CHECK_SPEF)

# starting utilization is that of the synthesized cells and the macros in the floorplan, before scan,
# repair, the clock trees, decap, spares and fill
utilization: $(UTILIZATION_DEF)
	python3 scripts/utilization.py $< --lef $(CHECK_LEFS) --top $(TOP) \
	  $(if $(wildcard $(BUILD)/synth/stats.txt),--synthesis-stats $(BUILD)/synth/stats.txt)

# each check must fail on its faulty input
checks-selftest: $(IO_FILLER_LIB)
	python3 tests/test_checks.py

include tools/fourstate.mk
include tools/activity.mk

# the flow's extraction and timing against sign-off's on the finished layout: resistance and capacitance
# by layer and cut, then the clock arrival at every sink and the worst slacks, each with its own bound
CORRELATION_DIR ?= $(CHECKS_DIR)/correlation
SIGNOFF_PARASITICS = $(SIGNOFF_OUT)/parasitics
CORRELATION_CORNERS ?= slow typ fast
signoff_corner = $(filter $(1)_%,$(SPEF_CORNERS))

.PHONY: correlation
correlation: $(IO_FILLER_LIB)
	mkdir -p $(CORRELATION_DIR)
	python3 scripts/rc_correlation.py $(BUILD)/final/$(TOP).def --lef $(TECH_LEF) \
	  --spef signoff=$(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef flow=$(BUILD)/final/$(TOP)_typ.spef --reference signoff \
	  --json $(CORRELATION_DIR)/rc.json
	python3 scripts/clock_correlation.py $(BUILD)/final/$(TOP).def --work $(CORRELATION_DIR)/sessions \
	  --threads $(CHECK_THREADS) --signoff-timing $(SIGNOFF_OUT)/timing --json $(CORRELATION_DIR)/clock.json \
	  --corners $(CORRELATION_CORNERS) \
	  --case signoff signoff "$(TIMER)" $(foreach corner,$(CORRELATION_CORNERS),$(SIGNOFF_PARASITICS)/$(call signoff_corner,$(corner)).spef) \
	  --case flow platform "$(LAYOUT)" $(foreach corner,$(CORRELATION_CORNERS),$(BUILD)/final/$(TOP)_$(corner).spef)
