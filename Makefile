TOP ?= iboc_chip
BUILD ?= build/flow
THREADS ?= 8

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# wire and via resistance and capacitance for the estimates before routing, fitted to sign-off's extraction
RC_TCL := flow/layer_rc.tcl
SRAMS := 1024x32 512x32 512x64 1024x16

# the flow platform's technology LEF, whose via rule names sign-off reads back from the DEF
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
SRAM_LEFS := $(foreach s,$(SRAMS),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(s)_c2_bm_bist.lef)

# the standard cells' timing views are those that sign-off reads, the flow platform's copy, whose input pins
# carry one capacitance where the kit's carry a range; the memories' are the kit's, which differ from the
# platform's copies only where these write one capacitance limit as a string
STDCELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# corner and filler cells have only an empty view
IO_LIB_EMPTY := $(KIT)/sg13g2_io/lib/sg13g2_io_dummy.lib
sram_lib = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(2).lib
SRAM_LIBS_SLOW := $(foreach s,$(SRAMS),$(call sram_lib,$(s),slow_1p08V_125C))

# the pad ring's corner and filler cells for timing, written once for every build folder, since
# every sign-off run reads it
IO_FILLER_LIB := build/kit/iboc_io_fillers.lib

# the core RTL can be pointed elsewhere while it is written; the constraints are the top's own, also in a
# make call for another top below one that exported the first top's
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/$(TOP).sdc
# the top's file gives its tuner ports and reads the shared constraints beside it
SDC_SOURCES := $(SDC_FILE) constraints/iboc.sdc
# a derivative's own outline, strips and pads, over the shared settings
TOP_SETTINGS := $(wildcard flow/settings_$(TOP).tcl)
# the constraints source the sign-off helper from here
SDC_DIR ?= /opt/signoff

export TOP THREADS TECH_LEF CELL_LEF IO_LEF BONDPAD_LEF SRAM_LEFS STDCELL_LIB_SLOW IO_LIB_SLOW IO_LIB_EMPTY SRAM_LIBS_SLOW
export RTL_FILES SDC_FILE SDC_DIR RC_TCL IO_FILLER_LIB

include tools/tools.mk

# a stage is redone when the content of its inputs changes, not their dates: each source file stands
# behind a stamp in the build folder that is rewritten only when the file's checksum changes
STAMPS = $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))
source_of = $(patsubst $(STAMPS)/%.sha256,%,$(1))

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sha256
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D); sha256sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
GRID := $(BUILD)/pdn/$(TOP).odb
GLOBAL := $(BUILD)/global_place/$(TOP).odb
PLACED := $(BUILD)/place/$(TOP).odb

.PHONY: synth floorplan pdn global_place place congestion picture check-floorplan ci-flow clean-flow

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
global_place: $(GLOBAL)
place: $(PLACED)

# synthesis
$(NETLIST): $(call content,$(RTL_FILES) $(SDC_SOURCES) tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_DIR=$(abspath $(@D)) $(SYNTHESIS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 scripts/cell_stats.py $(@D)/cells.txt | tee $(@D)/stats.txt

# layout stages, each from the checkpoint before it
$(BUILD)/%/$(TOP).odb: $(STAMPS)/flow/%.tcl.sha256 $(call content,flow/settings.tcl $(TOP_SETTINGS) flow/load.tcl $(RC_TCL))
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) BUILD_DIR=$(abspath $(BUILD)) $(LAYOUT) flow/$*.tcl > $(@D)/$*.log 2>&1 || (tail -30 $(@D)/$*.log; exit 1)

$(FLOORPLAN): $(NETLIST) $(call content,flow/strips_$(TOP).tcl)
$(GRID): $(FLOORPLAN)
$(GLOBAL): $(GRID) $(call content,flow/scan.tcl flow/checks.tcl)
$(PLACED): $(GLOBAL)

# global route of the placed design, for its overflow only
congestion: $(PLACED) flow/congestion.tcl
	mkdir -p $(BUILD)/congestion
	STAGE_DIR=$(abspath $(BUILD))/congestion BUILD_DIR=$(abspath $(BUILD)) $(LAYOUT) flow/congestion.tcl \
	  > $(BUILD)/congestion/congestion.log 2>&1 || (tail -30 $(BUILD)/congestion/congestion.log; exit 1)
	@echo "congested gcell edges: $$(cat $(BUILD)/congestion/congestion.rpt 2>/dev/null | grep -c '^violation')"

# the derivative's pictures carry its name
PICTURE_SUFFIX := $(if $(filter-out iboc_chip,$(TOP)),_$(TOP))

picture: runs/placed$(PICTURE_SUFFIX).png
runs/placed$(PICTURE_SUFFIX).png: $(PLACED)
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE_PNG=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# each unit's cells and the split gates' registers on the placed layout
.PHONY: units-picture
units-picture: runs/placed_units$(PICTURE_SUFFIX).png
runs/placed_units$(PICTURE_SUFFIX).png: $(PLACED) scripts/units_picture.py
	$(PYTHON_KLAYOUT) scripts/units_picture.py $(BUILD)/place/$(TOP).def --lef $(LAYOUT_LEFS) --top $(TOP) -o $@

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def flow/settings.tcl $(BUILD)/place/scan_chains.txt \
	  $(BUILD)/synth/stats.txt --lef $(CELL_LEF) $(IO_LEF) $(SRAM_LEFS) --top $(TOP)$(if $(TOP_SETTINGS), --top-settings $(TOP_SETTINGS))

# the flow that every landing runs: its stages stop on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced macro or an open supply, and the floorplan check reads the placed layout
ci-flow: $(GLOBAL)
	python3 tests/test_check_floorplan.py
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)

# what every landing runs: the model and the own checks' tests, the cases against a fresh generation and the unit benches,
# then for the two-branch chip and the derivative side by side, each on seven cores of its own: sign-off's
# lock, design, bench, mutant and coverage checks, the testbench in the simulator, the flow through global
# placement with the floorplan check, equivalence of its netlist with the RTL, and early sign-off on its layout
SIGNOFF_CI_DIR ?= build/signoff_ci
CI_STEPS := signoff-ci bench-sim ci-flow equivalence early

.PHONY: ci cases check-cases test signoff-ci

cases:
	python3 -m model.make_cases
	python3 tests/cases/more_cases.py
	python3 -m model.single_cases

check-cases:
	python3 -m model.make_cases --check
	python3 tests/cases/more_cases.py --check
	python3 -m model.single_cases --check

# proofs that answer surviving mutants, each also run on its bad input, where it must fail
PROOF_DIR := build/proofs
.PHONY: proofs
proofs:
	for name in channel_order first_base twiddle_read boundary_idle twiddle_read_single boundary_idle_single frame_addr_hold; do \
	  tests/unit/proofs/prove.sh $$name $(PROOF_DIR)/good && \
	  tests/unit/proofs/prove.sh $$name $(PROOF_DIR)/bad bad || exit 1; \
	done

# the unit testbenches in Verilator, each group run to its end before a failure fails the target
UNIT_DIR ?= build/unit
UNIT_THREADS ?= 3
.PHONY: unit
unit:
	UNIT_THREADS=$(UNIT_THREADS) tests/unit/front_units.sh $(UNIT_DIR)/front; front=$$?; \
	UNIT_THREADS=$(UNIT_THREADS) tests/unit/core_units.sh $(UNIT_DIR)/core; core=$$?; \
	test $$front = 0 && test $$core = 0

test: $(IO_FILLER_LIB)
	python3 -m pytest -q tests
	python3 tests/test_checks.py
	python3 tests/test_backend_checks.py

signoff-ci: $(IO_FILLER_LIB)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_DIR) -j $(THREADS)

.PHONY: ci-chip ci-single
ci: test check-cases unit
	$(MAKE) -j 2 ci-chip ci-single

ci-chip:
	$(MAKE) -j 1 $(CI_STEPS) THREADS=7 CPUS=0-6

ci-single:
	$(MAKE) -j 1 $(CI_STEPS) TOP=iboc_single BUILD=build/ci_single SIGNOFF_CI_DIR=build/signoff_ci_single \
	  BENCH_DESIGN=design_single.json BENCH_SIM_DIR=build/bench_sim_single EQUIV_DIR=build/equiv_single \
	  THREADS=7 CPUS=7-13

# early sign-off on the placed layout of the same flow; its best verdict is a partial one
EARLY_DIR := build/early
EARLY_CONFIG ?= signoff/$(TOP).toml
EARLY_CORES ?= 4

.PHONY: early

early: $(GLOBAL) $(IO_FILLER_LIB)
	signoff run $(EARLY_CONFIG) --early $(BUILD)/global_place/$(TOP).def --out $(EARLY_DIR)/$(TOP) -j $(EARLY_CORES)

# the pad ring's corner and filler cells for timing, apart from the placeholder pads beside them
$(IO_FILLER_LIB): $(call content,scripts/io_filler_lib.py)
	mkdir -p $(@D)
	python3 scripts/io_filler_lib.py $(IO_LIB_EMPTY) -o $@

include flow/backend.mk

include flow/checks.mk

include tools/equivalence.mk

include tools/bench.mk

include flow/metal_eco.mk

include flow/signoff.mk

include flow/release_2_2.mk

include flow/chip.mk

include flow/single.mk

include flow/handoff.mk

include flow/power.mk

include flow/gating.mk

# one constraints source for both tops, compared with the files it replaced
include flow/constraints.mk
