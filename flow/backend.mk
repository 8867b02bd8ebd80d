# stages after detailed placement: clock tree, decap and spare cells, routing, finish and GDS

STDCELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_LIB_FAST := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
IO_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
SRAM_LIBS_FAST := $(foreach s,$(SRAMS),$(call sram_lib,$(s),fast_1p32V_m55C))
STDCELL_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBS_TYP := $(foreach s,$(SRAMS),$(call sram_lib,$(s),typ_1p20V_25C))
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
IO_GDS := $(KIT)/sg13g2_io/gds/sg13g2_io.gds
BONDPAD_GDS := $(PLATFORM)/gds/bondpad_70x70.gds
SRAM_GDS := $(foreach s,$(SRAMS),$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_$(s)_c2_bm_bist.gds)
LAYER_MAP := $(PLATFORM)/sg13g2.map
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

RCX_RULES := $(PLATFORM)/rcx_patterns.rules
LAYOUT_HOOKS ?= $(wildcard tools/backend_hooks.tcl)

export STDCELL_LIB_FAST IO_LIB_FAST SRAM_LIBS_FAST STDCELL_LIB_TYP IO_LIB_TYP SRAM_LIBS_TYP RCX_RULES LAYOUT_HOOKS

# every stage runs on the same cores, at most THREADS of them
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PINNED := taskset -c $(CPUS)

CTS := $(BUILD)/cts/$(TOP).odb
DECAP := $(BUILD)/decap_spares/$(TOP).odb
ROUTED := $(BUILD)/route/$(TOP).odb
BALANCED := $(BUILD)/clock_balance/$(TOP).odb
ECO := $(BUILD)/eco/$(TOP).odb
FINAL := $(BUILD)/final/$(TOP).odb
GDS := $(BUILD)/final/$(TOP).gds
BACKEND_SETTINGS = $(call content,flow/settings.tcl $(TOP_SETTINGS) flow/backend_settings.tcl flow/backend_load.tcl $(RC_TCL) $(LAYOUT_HOOKS))

.PHONY: cts decap_spares route clock_balance eco finish gds backend-checks hold-buffers pad-list routed-picture

cts: $(CTS)
decap_spares: $(DECAP)
route: $(ROUTED)
clock_balance: $(BALANCED)
eco: $(ECO)
finish: $(FINAL)
gds: $(GDS) $(IO_FILLER_LIB)

# one layout stage: script, log, and the tail of the log on a failure
define run_stage
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) BUILD_DIR=$(abspath $(BUILD)) $(PINNED) $(LAYOUT) $(call source_of,$<) \
	  > $(@D)/$(notdir $(basename $(call source_of,$<))).log 2>&1 || (tail -30 $(@D)/$(notdir $(basename $(call source_of,$<))).log; exit 1)
endef

$(CTS): $(call content,flow/cts.tcl $(SDC_SOURCES)) $(BACKEND_SETTINGS) $(PLACED)
	$(run_stage)

$(DECAP): $(call content,flow/decap_spares.tcl) $(BACKEND_SETTINGS) $(CTS)
	$(run_stage)

$(ROUTED): $(call content,flow/route.tcl) $(BACKEND_SETTINGS) $(DECAP)
	$(run_stage)

$(BALANCED): $(call content,flow/clock_balance.tcl $(SDC_SOURCES)) $(BACKEND_SETTINGS) $(ROUTED)
	$(run_stage)

# antenna ratios by OpenROAD's checker, which counts wires at the memories' pins that the layout tool's
# own check passes; the ECO puts a diode beside each pin that it lists, and after the ECO it must list none
define antenna_check
	ANTENNA_DEF=$< ANTENNA_REPORT=$@ openroad -exit -no_init -threads $(THREADS) flow/antenna_check.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	grep -q "Found [0-9]* net violations" $(basename $@).log || (echo "antenna check printed no count"; exit 1)
endef

$(BUILD)/clock_balance/antenna_open.rpt: $(BUILD)/clock_balance/$(TOP).def $(call content,flow/antenna_check.tcl)
	$(antenna_check)

$(BUILD)/clock_balance/$(TOP).def: $(BALANCED)

$(ECO): $(call content,flow/eco.tcl $(SDC_SOURCES)) $(BACKEND_SETTINGS) $(BALANCED) $(BUILD)/clock_balance/antenna_open.rpt
	mkdir -p $(@D)
	ANTENNA_REPORT=$(abspath $(BUILD))/clock_balance/antenna_open.rpt STAGE_DIR=$(abspath $(@D)) BUILD_DIR=$(abspath $(BUILD)) \
	  $(PINNED) $(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)

$(BUILD)/eco/antenna_open.rpt: $(BUILD)/eco/$(TOP).def $(call content,flow/antenna_check.tcl)
	$(antenna_check)
	grep -q "Found 0 net violations" $(basename $@).log || (grep "net violations" $(basename $@).log; exit 1)

$(BUILD)/eco/$(TOP).def: $(ECO)

$(FINAL): $(call content,flow/finish.tcl) $(BACKEND_SETTINGS) $(ECO) $(BUILD)/eco/antenna_open.rpt
	$(run_stage)

# seal ring from the kit's generator, then cells, memories, pads, fill and seal ring in one GDS
$(BUILD)/final/sealring.gds: $(FINAL)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$(cat $(BUILD)/final/die_um.txt) -rd height=$$(cat $(BUILD)/final/die_um.txt) -rd output=$@ \
	  > $(BUILD)/final/sealring.log 2>&1 || (tail -20 $(BUILD)/final/sealring.log; exit 1)

$(GDS): $(FINAL) $(BUILD)/final/sealring.gds $(call content,scripts/stream_gds.py)
	$(PINNED) $(PYTHON_KLAYOUT) scripts/stream_gds.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) \
	  --gds $(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS) --map $(LAYER_MAP) \
	  --seal-ring $(BUILD)/final/sealring.gds -o $@ > $(BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final/gds.log; exit 1)

# hand-off figures of the finished layout
LAYOUT_LEFS := $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)
TYP_LIBS := $(STDCELL_LIB_TYP) $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_LIBS_TYP)

# the committed pad list in bonding order, which make pad-list writes from the floorplan
PAD_LIST := doc/pad_list$(if $(filter-out iboc_chip,$(TOP)),_$(TOP)).csv

# a metal-only ECO has no floorplan of its own, and names the plan whose spare cells it uses
FLOORPLAN_DIR ?= $(BUILD)/floorplan
SPARES_USED ?=

# the checks read the finished layout's files and have no rule that rebuilds it, so that they can
# run on a copy of a build; make finish first
backend-checks:
	test -f $(BUILD)/final/$(TOP).def || { echo "backend checks: no final layout in $(BUILD)"; exit 1; }
	python3 scripts/check_spares.py $(BUILD)/final/$(TOP).def --lef $(LAYOUT_LEFS)$(if $(SPARES_USED), --used $(SPARES_USED))
	python3 scripts/check_decap.py $(BUILD)/final/$(TOP).def --lef $(LAYOUT_LEFS)
	python3 scripts/pad_list.py $(FLOORPLAN_DIR)/$(TOP).def --lef $(LAYOUT_LEFS) --top $(TOP) --check $(PAD_LIST)
	$(MAKE) --no-print-directory activity
	$(PINNED) python3 scripts/ir_drop.py --def $(BUILD)/final/$(TOP).def --lef $(LAYOUT_LEFS) --lib $(TYP_LIBS) \
	  --sdc $(SDC_FILE) --spef $(BUILD)/final/$(TOP)_typ.spef --work $(BUILD)/ir \
	  --activity receive $(ACTIVITY_DIR)/workload.vcd --activity bist $(ACTIVITY_DIR)/mbist.vcd
	python3 tests/test_backend_checks.py

# hold buffers by the stage that put them in and by unit, with their area
hold-buffers:
	python3 scripts/hold_buffers.py $(BUILD) --top $(TOP) --lef $(LAYOUT_LEFS) --csv $(BUILD)/final/hold_buffers.csv

pad-list: $(FLOORPLAN)
	python3 scripts/pad_list.py $(BUILD)/floorplan/$(TOP).def --lef $(LAYOUT_LEFS) --top $(TOP) -o $(PAD_LIST)

routed-picture: runs/routed$(PICTURE_SUFFIX).png
runs/routed$(PICTURE_SUFFIX).png: $(FINAL)
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# a layout script of one's own in the flow's settings, for experiments: make layout-script SCRIPT=FILE
.PHONY: layout-script
layout-script:
	mkdir -p $(BUILD)/scratch
	STAGE_DIR=$(abspath $(BUILD))/scratch BUILD_DIR=$(abspath $(BUILD)) $(PINNED) $(LAYOUT) $(SCRIPT)
