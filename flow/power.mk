# receive power over one symbol of the testbench's sample clock (2,160 sample periods of 1,343.36 ns) in
# steady state: the window ends at the busy_end_ns of the workload run's second processed symbol on release
# 1.0 and is fixed in absolute times, so that every release is measured on the same window of the same run
SYMBOL_FROM_NS := 3150395.4
SYMBOL_TO_NS := 6052053.0
SYMBOL_BUSY_START_NS := 5813309.0
POWER_DIR ?= build/power
POWER_OUT ?= build/signoff
POWER_SCRIPT ?= scripts/power_breakdown.py
POWER_CONFIG ?= signoff/$(TOP).toml
POWER_NAME ?= $(TOP)
POWER_DEFINES ?= -D build=$(RELEASE)

# the symbol and its idle part are variants of the sign-off configuration whose power check takes the
# workload run in func with the window's times as numbers
define power_variant
	mkdir -p $(dir $(3))
	sed -e '/^name = "$(POWER_NAME)"$$/d' -e '1a name = "$(POWER_NAME)-$(1)"' -e 's/^mode = "\$$power_mode"/mode = "func"/' \
	  -e 's/^workload = "test=\$$power_test"/workload = "test=workload"/' \
	  -e 's/^from_ns = "\$$power_from"/from_ns = $(SYMBOL_FROM_NS)/' -e 's/^to_ns = "\$$power_to"/to_ns = $(2)/' \
	  $(POWER_CONFIG) > $(3)
	grep -q '^from_ns = $(SYMBOL_FROM_NS)$$' $(3) && grep -q '^to_ns = $(2)$$' $(3) && grep -q '^workload = "test=workload"$$' $(3)
endef

.PHONY: power-symbol power-baseline

# the current release's layout in RELEASE; the busy part is the receive load (make signoff-receive)
power-symbol:
	$(call power_variant,symbol,$(SYMBOL_TO_NS),$(POWER_DIR)/$(TOP)_symbol.toml)
	$(call power_variant,idle,$(SYMBOL_BUSY_START_NS),$(POWER_DIR)/$(TOP)_idle.toml)
	signoff run $(POWER_DIR)/$(TOP)_symbol.toml $(POWER_DEFINES) --only power -j $(SIGNOFF_CORES) --out $(POWER_OUT)/$(TOP)_symbol
	signoff run $(POWER_DIR)/$(TOP)_idle.toml $(POWER_DEFINES) --only power -j $(SIGNOFF_CORES) --out $(POWER_OUT)/$(TOP)_idle
	python3 $(POWER_SCRIPT) symbol=$(POWER_OUT)/$(TOP)_symbol idle=$(POWER_OUT)/$(TOP)_idle \
	  $(if $(wildcard $(RECEIVE_DIR)/report.json),busy=$(RECEIVE_DIR)) -o $(POWER_DIR)/breakdown.csv

# release 1.0 rebuilt from its own commit in a folder of its own, and measured on the same window
BASELINE_COMMIT := 686447c
BASELINE_DIR := build/baseline
power-baseline:
	rm -rf $(BASELINE_DIR)/src && mkdir -p $(BASELINE_DIR)/src/build
	git archive $(BASELINE_COMMIT) | tar -x -C $(BASELINE_DIR)/src
	$(MAKE) -C $(BASELINE_DIR)/src gds BUILD=build/release THREADS=$(RELEASE_THREADS)
	$(MAKE) -C $(BASELINE_DIR)/src signoff-receive RELEASE=build/release SIGNOFF_CORES=$(SIGNOFF_CORES)
	$(MAKE) -C $(BASELINE_DIR)/src -f $(CURDIR)/flow/power.mk power-symbol TOP=$(TOP) RELEASE=build/release \
	  SIGNOFF_CORES=$(SIGNOFF_CORES) RECEIVE_DIR=build/signoff/$(TOP)_receive POWER_SCRIPT=$(CURDIR)/$(POWER_SCRIPT)
