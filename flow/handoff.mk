# hand-off views of the finished layout of BUILD, into BUILD/handoff: make handoff BUILD=build/release
# the layout is read as files and never remade here, so it is built first (make gds); its files are
# named by their absolute paths, which no stage's rule names, so that make takes them as they are

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DEF := $(abspath $(BUILD)/final/$(TOP).def)
HANDOFF_GDS := $(abspath $(BUILD)/final/$(TOP).gds)
HANDOFF_CHAINS := $(abspath $(BUILD)/final/scan_chains.txt)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift mbist
HANDOFF_TEXT := pad_list.csv scan_chains.txt scan_pattern.txt spare_cells.csv memory_test.txt
# a metal-only ECO's hand-off also lists the GDS layers that it changed (make metal-eco-masks), and its
# spare list marks the spares of its plan (SPARES_USED) as used
HANDOFF_MASKS ?=
HANDOFF_ECO := $(if $(HANDOFF_MASKS),changed_masks.txt)
# views that rebuild equal at the same thread count, kept in HANDOFF_DIR and compared by sign-off; the
# derivative keeps its own in a folder of its name
HANDOFF_DIR ?= handoff$(if $(filter-out iboc_chip,$(TOP)),/$(TOP))
HANDOFF_KEPT := $(HANDOFF_TEXT) $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) $(HANDOFF_ECO)
HANDOFF_VIEWS := $(TOP).gds $(TOP).def $(TOP).v $(TOP)_power.v $(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).sdf $(TOP)_$(corner).lib) \
  $(HANDOFF_KEPT)

# stamps of the hand-off's own scripts stay in its folder, so that nothing else in BUILD is written
HANDOFF_STAMPS = $(HANDOFF)/stamps
handoff_content = $(patsubst %,$(HANDOFF_STAMPS)/%.sha256,$(1))

.PRECIOUS: $(HANDOFF_STAMPS)/%.sha256
$(HANDOFF_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D); sha256sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Liberty of each corner as sign-off times with it, taken as the own timing checks take it
handoff_libs = $(shell python3 -c "import sys; sys.path.insert(0, 'scripts'); \
  from timing_sessions import corner_libraries; print(' '.join(corner_libraries('$(1)')))")

.PHONY: handoff handoff-files handoff-pictures

handoff: $(HANDOFF)/manifest.tsv

$(HANDOFF)/manifest.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(call handoff_content,scripts/handoff_manifest.py)
	python3 scripts/handoff_manifest.py $(HANDOFF) --top $(TOP)$(if $(HANDOFF_MASKS), --masks) -o $@

$(HANDOFF)/$(TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).def: $(HANDOFF_DEF)
	mkdir -p $(@D)
	cp $< $@

# netlists, abstract and parasitics of each corner, in one layout session
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v $(HANDOFF)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) &: \
    $(HANDOFF_DEF) $(call handoff_content,flow/handoff.tcl flow/settings.tcl flow/backend_settings.tcl \
    flow/backend_load.tcl $(LAYOUT_HOOKS))
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF) $(PINNED) $(LAYOUT) flow/handoff.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)

# a timing model counts an input's driving cell into every arc, so the models are written without it
$(HANDOFF_WORK)/model.sdc: $(call handoff_content,$(SDC_SOURCES))
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/iboc.sdc > $(@D)/iboc.sdc
	cp $(SDC_FILE) $@

# delays and timing model of one corner, in a session of its own: with several corners loaded, the
# fast model takes the slow clock-to-output
$(HANDOFF)/$(TOP)_%.sdf $(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/model.sdc \
    $(call handoff_content,flow/handoff_timing.tcl flow/settings.tcl)
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_REPORT=$(HANDOFF_WORK)/timing_$*.txt \
	  $(PINNED) $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1)
	cat $(HANDOFF_WORK)/timing_$*.txt

# each mode's constraints as OpenROAD reads them for sign-off, behind the clock tree
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP).v $(call handoff_content,$(SDC_SOURCES) flow/handoff_sdc.tcl)
	HANDOFF_NETLIST=$< HANDOFF_MODE=$* HANDOFF_OUT=$@ HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" \
	  $(PINNED) openroad -exit -no_init -threads 1 flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)

$(addprefix $(HANDOFF)/,$(HANDOFF_TEXT)) &: $(HANDOFF_DEF) $(HANDOFF_CHAINS) $(abspath $(SPARES_USED)) \
    $(call handoff_content,scripts/handoff_text.py scripts/pad_list.py scripts/def_reader.py tests/gates/scan_shift_tb.sv)
	python3 scripts/handoff_text.py --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) --chains $(HANDOFF_CHAINS) \
	  --bench tests/gates/scan_shift_tb.sv$(if $(SPARES_USED), --used $(SPARES_USED)) --top $(TOP) --out $(HANDOFF)

ifneq ($(HANDOFF_MASKS),)
$(HANDOFF)/changed_masks.txt: $(abspath $(HANDOFF_MASKS))
	mkdir -p $(@D)
	cp $< $@
endif

# the small views and the manifest into HANDOFF_DIR, for a build that is handed over
handoff-files: $(HANDOFF)/manifest.tsv
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_KEPT)) $(HANDOFF)/manifest.tsv $(HANDOFF_DIR)/

# pictures of the finished layout: the memory test's static drop as sign-off solved it, the clock
# trees, the router's overflow at global routing and the bonding diagram; the derivative's carry its name
HANDOFF_PICTURES := $(foreach name,ir_mbist clock_trees congestion bonding,runs/$(name)$(PICTURE_SUFFIX).png)
HANDOFF_PICTURE = $(PYTHON_KLAYOUT) scripts/handoff_pictures.py --top $(TOP)

handoff-pictures: $(HANDOFF_PICTURES)

runs/ir_mbist$(PICTURE_SUFFIX).png: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(HANDOFF_DEF) \
    scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) ir --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) --vdd $(SIGNOFF_OUT)/ir/VDD.voltage.csv \
	  --vss $(SIGNOFF_OUT)/ir/VSS.voltage.csv -o $@

runs/clock_trees$(PICTURE_SUFFIX).png: $(HANDOFF_DEF) scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) clocks --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) -o $@

HANDOFF_CONGESTION := $(abspath $(BUILD)/route/first_congestion.rpt $(BUILD)/route/second_congestion.rpt)

runs/congestion$(PICTURE_SUFFIX).png: $(HANDOFF_CONGESTION) $(HANDOFF_DEF) scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) congestion --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) --reports $(HANDOFF_CONGESTION) -o $@

runs/bonding$(PICTURE_SUFFIX).png: $(HANDOFF)/pad_list.csv $(HANDOFF_DEF) scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) bonding --def $(HANDOFF_DEF) --lef $(LAYOUT_LEFS) --pads $(HANDOFF)/pad_list.csv -o $@
