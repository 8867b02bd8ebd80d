# the testbench's activity on the final netlist for the IR-drop check, in $(BUILD)/activity

ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_NETLIST ?= $(BUILD)/final/$(TOP).v
ACTIVITY_THREADS ?= 1
ACTIVITY_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach s,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(s)_c2_bm_bist.v)
# the design description that names the RTL and the testbench, the derivative's its own; a metal-only
# ECO names its patched copy's
ACTIVITY_DESIGN ?= $(if $(filter iboc_single,$(TOP)),design_single.json,design.json)
ACTIVITY_RTL := $(if $(wildcard $(ACTIVITY_DESIGN)),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ACTIVITY_DESIGN)'))['files']))"))
ACTIVITY_BENCH := $(if $(wildcard $(ACTIVITY_DESIGN)),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ACTIVITY_DESIGN)'))['bench']['files']))"))
ACTIVITY_WINDOW := tests/backend_checks/activity_window.sv
# the testbench's own defines, such as the top that it drives
ACTIVITY_DEFINES := $(if $(wildcard $(ACTIVITY_DESIGN)),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ACTIVITY_DESIGN)'))['bench'].get('defines', [])))"))

# the FIGURE lines that bound each run's interval
WINDOW_workload := busy_start_ns busy_end_ns
WINDOW_mbist := bist_start_ns bist_end_ns

# a run's plusargs as the design description lists them, so that a copy's testbench reads the copy's cases
activity_plusargs = $(shell python3 -c "import json; runs = [run if isinstance(run, str) else run['plusargs'] \
  for run in json.load(open('$(ACTIVITY_DESIGN)'))['bench']['plusargs']]; \
  print(next((run for run in runs if run.split()[0] == '+test=$(1)'), '+test=$(1)'))")

.PHONY: activity
.PRECIOUS: $(ACTIVITY_DIR)/%.rtl.log

activity: $(ACTIVITY_DIR)/workload.vcd $(ACTIVITY_DIR)/mbist.vcd

# the models keep their specify blocks, as in make bench-sim
$(ACTIVITY_DIR)/%.rtl.log: $(call content,$(ACTIVITY_RTL) $(ACTIVITY_BENCH) $(ACTIVITY_DESIGN))
	mkdir -p $(@D)
	printf '%s\n' $(ACTIVITY_RTL) $(addprefix -v ,$(ACTIVITY_MODELS)) $(addprefix -D ,$(ACTIVITY_DEFINES)) $(ACTIVITY_BENCH) \
	  > $(ACTIVITY_DIR)/rtl.f
	poppy sim -f $(ACTIVITY_DIR)/rtl.f --top iboc_tb --seed 1 --timescale 1ns/1ps --threads 1 $(call activity_plusargs,$*) \
	  +period_ns=9.598 > $@.new 2>&1 && grep -q '^BENCH PASS' $@.new \
	  || { echo "activity: the $* run on the RTL failed, see $@.new"; exit 1; }
	mv $@.new $@

$(ACTIVITY_DIR)/gates.f: $(ACTIVITY_NETLIST) $(call content,scripts/cell_models.py $(ACTIVITY_BENCH) $(ACTIVITY_WINDOW))
	mkdir -p $(@D)
	python3 scripts/cell_models.py $< -o $(ACTIVITY_DIR)/stubs.v --verilog $(ACTIVITY_MODELS) --lef $(CHECK_LEFS)
	printf '%s\n' $(addprefix -v ,$(ACTIVITY_MODELS)) $(ACTIVITY_DIR)/stubs.v $< $(addprefix -D ,$(ACTIVITY_DEFINES)) \
	  $(ACTIVITY_BENCH) $(ACTIVITY_WINDOW) > $@

# the run on the RTL prints the interval; the netlist runs up to its end and dumps its nets inside it
$(ACTIVITY_DIR)/%.vcd: $(ACTIVITY_DIR)/%.rtl.log $(ACTIVITY_DIR)/gates.f
	from=$$(sed -n 's/^FIGURE $(word 1,$(WINDOW_$*)) //p' $<); to=$$(sed -n 's/^FIGURE $(word 2,$(WINDOW_$*)) //p' $<); \
	  [ -n "$$from" ] && [ -n "$$to" ] || { echo "activity: $< prints no $(WINDOW_$*)"; exit 1; }; \
	  echo "activity: $* run on $(ACTIVITY_NETLIST) from $$from to $$to ns"; \
	  poppy sim -f $(ACTIVITY_DIR)/gates.f --top iboc_tb --top activity_window --seed 1 --timescale 1ns/1ps \
	    --threads $(ACTIVITY_THREADS) $(call activity_plusargs,$*) +period_ns=9.598 +activity_vcd=$@.new +activity_from_ns=$$from \
	    +activity_to_ns=$$to > $(ACTIVITY_DIR)/$*.gates.log 2>&1 && grep -q '^ACTIVITY window' $(ACTIVITY_DIR)/$*.gates.log \
	  || { echo "activity: the $* run on the netlist failed, see $(ACTIVITY_DIR)/$*.gates.log"; exit 1; }
	mv $@.new $@
