# each top's constraints as read in every mode, before and after the tree, compared with those of an
# earlier commit; a difference in clocks, port delays or exceptions fails
COMPARE_BASE ?= 9e9fd84
COMPARE_DIR := $(BUILD)/compare_constraints
COMPARE_MODES := func shift mbist
COMPARE_CLOCKS := ideal propagated

.PHONY: compare-constraints
compare-constraints: $(NETLIST) $(IO_FILLER_LIB)
	rm -rf $(COMPARE_DIR)
	mkdir -p $(COMPARE_DIR)/base $(COMPARE_DIR)/written
	git archive $(COMPARE_BASE) constraints | tar -x -C $(COMPARE_DIR)/base
	@status=0; \
	for mode in $(COMPARE_MODES); do \
	  for clocks in $(COMPARE_CLOCKS); do \
	    for side in base head; do \
	      sdc=$(SDC_FILE); [ $$side = base ] && sdc=$(COMPARE_DIR)/base/$(SDC_FILE); \
	      COMPARE_NETLIST=$(NETLIST) COMPARE_MODE=$$mode COMPARE_CLOCKS=$$clocks COMPARE_SDC=$$sdc \
	        COMPARE_LIBS="$(call handoff_libs,slow_1p08V_125C)" COMPARE_OUT=$(COMPARE_DIR)/written/$${side}_$${mode}_$$clocks.sdc \
	        $(LAYOUT) -no_init -threads 1 scripts/compare_constraints.tcl > $(COMPARE_DIR)/$${side}_$${mode}_$$clocks.log 2>&1 \
	        || { tail -5 $(COMPARE_DIR)/$${side}_$${mode}_$$clocks.log; status=1; }; \
	    done; \
	    if cmp -s $(COMPARE_DIR)/written/base_$${mode}_$$clocks.sdc $(COMPARE_DIR)/written/head_$${mode}_$$clocks.sdc; then \
	      echo "$(TOP) $$mode $$clocks: equal to $(COMPARE_BASE), $$(grep -c . $(COMPARE_DIR)/written/head_$${mode}_$$clocks.sdc) lines"; \
	    else \
	      echo "$(TOP) $$mode $$clocks: differs from $(COMPARE_BASE)"; \
	      diff $(COMPARE_DIR)/written/base_$${mode}_$$clocks.sdc $(COMPARE_DIR)/written/head_$${mode}_$$clocks.sdc | head -20; \
	      status=1; \
	    fi; \
	  done; \
	done; exit $$status
