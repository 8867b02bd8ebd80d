# metal-only ECO on the finished layout of BUILD: make metal-eco BUILD=build/release ECO_BUILD=build/metal_eco
# BUILD is read as files and never remade here, so its layout is built first (make gds)

ECO_BUILD ?= build/metal_eco
ECO_PATCH ?= eco/status_idle.patch
ECO_CHANGE ?= eco/status_idle.tcl

# the edit by query of ECO_CHANGE by default; ECO_METHOD=plan takes the edit from a plan of spare pins and
# nets (ECO_PLAN), routes only the plan's nets and holds every other wire where it lies
ECO_METHOD ?= query
ifeq ($(ECO_METHOD),plan)
ECO_EDIT_TCL ?= flow/eco_edit.tcl
ECO_ROUTE_TCL ?= flow/eco_route.tcl
ECO_FINISH_TCL ?= flow/eco_finish.tcl
endif
ECO_EDIT_TCL ?= flow/metal_eco_edit.tcl
ECO_ROUTE_TCL ?= flow/metal_eco_route.tcl
ECO_FINISH_TCL ?= flow/metal_eco_finish.tcl

ECO_THREADS ?= 4
ECO_CPUS ?= 0-$(shell expr $(ECO_THREADS) - 1)
ECO_PINNED := taskset -c $(ECO_CPUS)
ECO_CONFIG ?= signoff/$(TOP)_metal_eco.toml
ECO_CHECKS ?= design,bench,gatesim,equiv,rtl,structure,frozen,placement,routing,antenna,parasitics,slack,electrical

include tools/metal_eco.mk

# stamps of the ECO's own inputs stay in its folder, so that the release folder is never written
ECO_STAMPS = $(ECO_BUILD)/stamps
eco_content = $(patsubst %,$(ECO_STAMPS)/%.sha256,$(1))

.PRECIOUS: $(ECO_STAMPS)/%.sha256
$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D); sha256sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_SOURCE := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_START := $(ECO_BUILD)/start/$(TOP).odb
ECO_EDIT := $(ECO_BUILD)/edit/$(TOP).odb
ECO_ROUTED := $(ECO_BUILD)/route/$(TOP).odb
ECO_FINAL := $(ECO_BUILD)/final/$(TOP).odb
ECO_GDS := $(ECO_BUILD)/final/$(TOP).gds
ECO_SETTINGS_BASE = $(call eco_content,flow/settings.tcl flow/backend_settings.tcl flow/backend_load.tcl $(LAYOUT_HOOKS) \
  $(SDC_SOURCES))
ECO_SETTINGS = $(ECO_SETTINGS_BASE) $(call eco_content,$(if $(filter plan,$(ECO_METHOD)),$(ECO_PLAN),$(ECO_CHANGE)))

.PHONY: metal-eco metal-eco-layout metal-eco-source metal-eco-synth metal-eco-masks metal-eco-signoff

metal-eco: $(ECO_GDS) $(ECO_NETLIST) $(ECO_BUILD)/route/antenna_open.rpt
metal-eco-layout: $(ECO_GDS) $(ECO_BUILD)/route/antenna_open.rpt $(if $(filter plan,$(ECO_METHOD)),$(ECO_BUILD)/final/antenna_open.rpt)
metal-eco-source: $(ECO_DESIGN)
metal-eco-synth: $(ECO_NETLIST)

# the committed RTL, testbench, documents, reference model and tests of ECO_REVISION, patched, with their
# design description, whose bench reads the copy's cases; the copy is taken from git so that work in
# progress in the checkout stays out of it, and is made again when another patch is named
ECO_REVISION ?= HEAD
ECO_COPIED := rtl tb doc design.json model tests
$(ECO_STAMPS)/sources.txt: FORCE
	@mkdir -p $(@D); { git rev-parse $(addprefix $(ECO_REVISION):,$(ECO_COPIED)); echo $(ECO_PATCH); } > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_STAMPS)/sources.txt $(call eco_content,$(ECO_PATCH) scripts/metal_eco_design.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git archive $(ECO_REVISION) $(ECO_COPIED) | tar -x -C $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --forward < $(ECO_PATCH)
	python3 scripts/metal_eco_design.py $(ECO_SOURCE)/design.json --copy $(ECO_SOURCE) --data-plusarg cases=tests/cases -o $@

# the patched RTL synthesized as the frozen one was, for equivalence with the ECO layout
$(ECO_NETLIST): $(ECO_DESIGN) $(call eco_content,$(SDC_SOURCES) tools/synth.tcl tools/metal_eco.mk)
	mkdir -p $(@D)
	SYNTH_DIR=$(abspath $(@D)) RTL_FILES="$(ECO_RTL)" THREADS=$(ECO_THREADS) $(ECO_PINNED) $(ECO_SYNTHESIS) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 scripts/cell_stats.py $(@D)/cells.txt > $(@D)/stats.txt

# a copy of the finished layout, which the frozen comparison also reads
$(ECO_START): $(BUILD)/final/$(TOP).def
	mkdir -p $(@D)
	cp $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/scan_chains.txt \
	  $(BUILD)/final/sealring.gds $(BUILD)/final/$(TOP)_slow.spef $(@D)/

# the edit's plan: the nets that it taps, found by their function in the start's netlist, and the
# spare cells that it takes, chosen by the estimated slack from the taps' arrival times on the start
# layout; each change has a planner of its own, named with ECO_PLANNER
ECO_PLANNER ?=
ECO_AVOID ?= $(ECO_PLANNER:_plan.py=_avoid.txt)
ECO_PLAN := $(ECO_BUILD)/plan/plan.tcl
ECO_METRIC_WIDTH := $(shell sed -n 's/.*parameter int METRIC_WIDTH = \([0-9]*\).*/\1/p' rtl/$(TOP).sv)
ECO_PLAN_INPUTS = --netlist $(ECO_BUILD)/start/$(TOP).v --def $(ECO_BUILD)/start/$(TOP).def \
  --liberty $(STDCELL_LIB_SLOW) --metric-width $(ECO_METRIC_WIDTH) --spares handoff/spare_cells.csv \
  --pin-access $(ECO_BUILD)/plan/pin_access.txt $(if $(wildcard $(ECO_AVOID)),--avoid $(ECO_AVOID))

# spare inputs that a Via1 can reach with every other wire held where it lies
$(ECO_BUILD)/plan/pin_access.txt: $(ECO_START) $(call eco_content,scripts/spare_pin_access.py)
	mkdir -p $(@D)
	python3 scripts/spare_pin_access.py $(ECO_BUILD)/start/$(TOP).def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
	  -o $@ > $(@D)/pin_access.log 2>&1 || (tail -5 $(@D)/pin_access.log; exit 1)
	cat $(@D)/pin_access.log

$(ECO_BUILD)/plan/taps.txt: $(ECO_START) $(ECO_BUILD)/plan/pin_access.txt $(call eco_content,$(ECO_PLANNER))
	@test -n "$(ECO_PLANNER)" || (echo "ECO_METHOD=plan needs ECO_PLANNER, the change's planner"; exit 1)
	python3 $(ECO_PLANNER) $(ECO_PLAN_INPUTS) --taps $@ > $(@D)/taps.log 2>&1 || (tail -5 $(@D)/taps.log; exit 1)

$(ECO_BUILD)/plan/arrivals.txt: $(ECO_BUILD)/plan/taps.txt $(call eco_content,flow/eco_arrivals.tcl) $(ECO_SETTINGS_BASE)
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_TAPS=$(abspath $<) \
	  ECO_START_SPEF=$(abspath $(ECO_BUILD)/start/$(TOP)_slow.spef) THREADS=$(ECO_THREADS) \
	  $(ECO_PINNED) $(LAYOUT) flow/eco_arrivals.tcl > $(@D)/arrivals.log 2>&1 || (tail -30 $(@D)/arrivals.log; exit 1)

$(ECO_PLAN): $(ECO_BUILD)/plan/arrivals.txt $(call eco_content,$(ECO_PLANNER) $(wildcard $(ECO_AVOID)))
	python3 $(ECO_PLANNER) $(ECO_PLAN_INPUTS) --arrivals $< -o $@ --report $(@D)/plan.txt > $(@D)/plan.log 2>&1 \
	  || (tail -5 $(@D)/plan.log; exit 1)

.PHONY: metal-eco-plan
metal-eco-plan: $(ECO_PLAN)

# the ECO's routes may be held to fewer layers than the base flow's, so that the masks above them stay
ECO_ROUTING_LAYERS ?=

define eco_stage
	mkdir -p $(@D)
	STAGE_DIR=$(abspath $(@D)) BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_CHANGE=$(ECO_CHANGE) ECO_PLAN=$(ECO_PLAN) THREADS=$(ECO_THREADS) \
	  ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) \
	  $(ECO_PINNED) $(LAYOUT) $(1) > $(@D)/$(notdir $(basename $(1))).log 2>&1 \
	  || (tail -30 $(@D)/$(notdir $(basename $(1))).log; exit 1)
endef

ifeq ($(ECO_METHOD),plan)
$(call eco_content,$(ECO_PLAN)): $(ECO_PLAN)
endif

$(ECO_EDIT): $(call eco_content,$(ECO_EDIT_TCL)) $(ECO_SETTINGS) $(ECO_START)
	$(call eco_stage,$(ECO_EDIT_TCL))

ifeq ($(ECO_METHOD),plan)
# setup and hold through every net of the edit on the placed estimate, before anything is routed
$(ECO_BUILD)/edit/timing_check.txt: $(ECO_EDIT) $(call eco_content,flow/eco_edit_timing.tcl) $(ECO_SETTINGS)
	$(call eco_stage,flow/eco_edit_timing.tcl)

# the plan's nets are routed in a scratch session in which all other nets are held, their wiring is
# spliced into the edited DEF, and a fresh session reads the result back
$(ECO_ROUTED): $(call eco_content,$(ECO_ROUTE_TCL) scripts/splice_def_nets.py flow/eco_read_routed.tcl) \
  $(ECO_SETTINGS) $(ECO_EDIT) $(ECO_BUILD)/edit/timing_check.txt
	$(call eco_stage,$(ECO_ROUTE_TCL))
	$(ECO_PINNED) python3 scripts/splice_def_nets.py $(ECO_BUILD)/edit/$(TOP).def $(@D)/scratch.def --nets $(ECO_BUILD)/edit/nets.txt \
	  -o $(@D)/$(TOP).def > $(@D)/splice.log 2>&1 || (cat $(@D)/splice.log; exit 1)
	cat $(@D)/splice.log
	$(call eco_stage,flow/eco_read_routed.tcl)
	cmp $(@D)/$(TOP).def $(@D)/readback.def
else
$(ECO_ROUTED): $(call eco_content,$(ECO_ROUTE_TCL)) $(ECO_SETTINGS) $(ECO_EDIT)
	$(call eco_stage,$(ECO_ROUTE_TCL))
endif

$(ECO_BUILD)/route/$(TOP).def: $(ECO_ROUTED)

# OpenROAD's antenna checker as well, as after the flow's own ECO; the final DEF of a plan's edit is
# written from a database read back from DEF, and is checked again
$(ECO_BUILD)/route/antenna_open.rpt $(ECO_BUILD)/final/antenna_open.rpt: $(ECO_BUILD)/%/antenna_open.rpt: \
  $(ECO_BUILD)/%/$(TOP).def $(call eco_content,flow/antenna_check.tcl)
	ANTENNA_DEF=$< ANTENNA_REPORT=$@ $(ECO_PINNED) openroad -exit -no_init -threads $(ECO_THREADS) flow/antenna_check.tcl \
	  > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	grep -q "Found 0 net violations" $(basename $@).log || (grep "net violations" $(basename $@).log; exit 1)

ifeq ($(ECO_METHOD),plan)
# every net whose wiring or pins differ from the start's must be one of the plan's
$(ECO_FINAL): $(call eco_content,$(ECO_FINISH_TCL) scripts/compare_def_nets.py) $(ECO_SETTINGS) $(ECO_ROUTED) \
  $(ECO_BUILD)/route/antenna_open.rpt
	$(call eco_stage,$(ECO_FINISH_TCL))
	$(ECO_PINNED) python3 scripts/compare_def_nets.py $(ECO_BUILD)/start/$(TOP).def $(@D)/$(TOP).def --nets $(ECO_BUILD)/edit/nets.txt \
	  -o $(@D)/net_changes.txt > $(@D)/compare.log 2>&1 || (cat $(@D)/compare.log; exit 1)
	cat $(@D)/compare.log
else
$(ECO_FINAL): $(call eco_content,$(ECO_FINISH_TCL)) $(ECO_SETTINGS) $(ECO_ROUTED) $(ECO_BUILD)/route/antenna_open.rpt
	$(call eco_stage,$(ECO_FINISH_TCL))
endif

$(ECO_BUILD)/final/$(TOP).def: $(ECO_FINAL)

# the same die, so the start's seal ring serves; the active and gate poly fill are the start's own,
# since streaming them again can move whole tiles of them. With ECO_KEEP_METAL_FILL=1 the metal fill is
# the start's too, less the squares nearer a new shape than the fill rules allow, so that no mask
# changes away from the edit.
ECO_KEEP_METAL_FILL ?=
ECO_FILL_SCRIPT := $(if $(filter 1,$(ECO_KEEP_METAL_FILL)),scripts/keep_metal_fill.py,scripts/keep_base_fill.py)
$(ECO_GDS): $(ECO_FINAL) $(call eco_content,scripts/stream_gds.py $(ECO_FILL_SCRIPT))
	cp $(ECO_BUILD)/start/sealring.gds $(ECO_BUILD)/final/sealring.gds
	$(ECO_PINNED) $(PYTHON_KLAYOUT) scripts/stream_gds.py --def $(ECO_BUILD)/final/$(TOP).def --top $(TOP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) \
	  --gds $(CELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS) --map $(LAYER_MAP) \
	  --seal-ring $(ECO_BUILD)/final/sealring.gds -o $(ECO_BUILD)/final/streamed.gds > $(ECO_BUILD)/final/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/final/gds.log; exit 1)
	$(ECO_PINNED) $(PYTHON_KLAYOUT) $(ECO_FILL_SCRIPT) $(BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/streamed.gds \
	  --top $(TOP) -o $@$(if $(filter 1,$(ECO_KEEP_METAL_FILL)), -r $(ECO_BUILD)/final/fill.txt) \
	  > $(ECO_BUILD)/final/keep_fill.log 2>&1 || (cat $(ECO_BUILD)/final/keep_fill.log; exit 1)
	cat $(ECO_BUILD)/final/keep_fill.log
	rm $(ECO_BUILD)/final/streamed.gds

# the kit's density rules on the ECO's GDS; the deck exits nonzero on a violation
.PHONY: metal-eco-density
metal-eco-density: $(ECO_GDS)
	rm -rf $(ECO_BUILD)/final/density
	$(ECO_PINNED) $(PYTHON_KLAYOUT) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(ECO_GDS) \
	  --topcell=$(TOP) --run_dir=$(ECO_BUILD)/final/density --density_only --density_thr=$(ECO_THREADS) \
	  > $(ECO_BUILD)/final/density.log 2>&1 || (tail -20 $(ECO_BUILD)/final/density.log; exit 1)
	tail -5 $(ECO_BUILD)/final/density.log

# GDS layers that differ from the start's GDS; drawing, fill (22) and no-fill (23) datatypes of Metal1 to
# Metal5 and Via1 to Via4 (GDS layers 8, 19, 10, 29, 30, 49, 50, 66, 67) may, any other layer fails
ECO_MASK_LAYERS ?= $(foreach layer,8 19 10 29 30 49 50 66 67,$(foreach datatype,0 22 23,$(layer)/$(datatype)))
metal-eco-masks: $(ECO_GDS)
	$(ECO_PINNED) $(PYTHON_KLAYOUT) scripts/metal_eco_masks.py $(BUILD)/final/$(TOP).gds $(ECO_GDS) --top $(TOP) --jobs $(ECO_THREADS) \
	  --allow $(ECO_MASK_LAYERS) -o $(ECO_BUILD)/final/masks.txt

# sign-off of the ECO layout against the patched RTL; DRC and LVS are left out unless named
metal-eco-signoff: $(ECO_GDS) $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) -D eco_build=$(ECO_BUILD) --only $(ECO_CHECKS) -j $(ECO_THREADS) --out $(ECO_BUILD)/signoff
