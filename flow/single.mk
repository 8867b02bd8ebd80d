# release 1.2 of the single-tuner derivative: its layout from synthesis to GDS, the hand-off views, the
# whole sign-off run of signoff/iboc_single.toml at the release bars in every mode and corner with its
# faults, the receive load, the power over one symbol, the project's own checks on its layout, the port
# timing on the run's sign-off parasitics and the pictures

SINGLE := build/single
SINGLE_TOP := iboc_single
SINGLE_CONFIG := signoff/$(SINGLE_TOP).toml
SINGLE_SIGNOFF := build/signoff/$(SINGLE_TOP)
SINGLE_RECEIVE := build/signoff/$(SINGLE_TOP)_receive
SINGLE_LOGS := build/single_logs
# the layout's eight threads on the upper cores, so that it can run beside the two-branch chip's on the lower
SINGLE_THREADS := 8
SINGLE_CPUS := 7-14
SINGLE_SETTINGS = TOP=$(SINGLE_TOP) BUILD=$(SINGLE) THREADS=$(SINGLE_THREADS) CPUS=$(SINGLE_CPUS) CHECK_STAGE=final \
  CHECKS_DIR=$(SINGLE)/checks SIGNOFF_OUT=$(SINGLE_SIGNOFF) REQUIRE_SIGNOFF_SPEF=1 REQUIRE_SIGNOFF_REPORT=1

# one symbol of the testbench's sample clock (2,160 periods of 1,343.36 ns) ending at the sb_sym_start of
# the workload run's second processed symbol, as for the two-branch chip (flow/power.mk): its boundary at
# pair 4,319 (5,813,309 ns, where its busy part starts) and 12,447 clk cycles after it, to within half a
# cycle, so that the window begins 3 cycles before the first symbol's sb_sym_start and holds its drain
SINGLE_SYMBOL_TO_NS := 5932775.0
SINGLE_SYMBOL_FROM_NS := 3031117.4
SINGLE_BUSY_START_NS := 5813309.0

SINGLE_OWN_CHECKS := scan-shift fourstate utilization backend-checks hold-buffers
SINGLE_BUILD_STEPS := single-gds single-handoff
SINGLE_SIGNOFF_STEPS := single-signoff
SINGLE_OTHER_STEPS := single-record single-receive single-power $(addprefix single-check-,$(SINGLE_OWN_CHECKS)) single-gating \
  single-pictures single-parasitics single-check-port-skew single-check-port-timing single-signoff-report single-check-flat-timing \
  single-handoff-pictures
SINGLE_STEPS := $(SINGLE_BUILD_STEPS) $(SINGLE_SIGNOFF_STEPS) $(SINGLE_OTHER_STEPS)
SINGLE_SIGNOFF_CORES := 5
SINGLE_OTHER_CORES := 2

.PHONY: single single-build single-lanes single-lane-signoff single-lane-other $(SINGLE_STEPS)

single:
	@status=0; \
	$(MAKE) --no-print-directory single-build || status=1; \
	$(MAKE) --no-print-directory -j 2 -k single-lanes || status=1; \
	if [ $$status -ne 0 ]; then echo "single: failed steps are listed above"; exit 1; fi; \
	echo "single: every step passed"

single-build:
	$(call release_steps,$(SINGLE_BUILD_STEPS),$(SINGLE_LOGS),,none,)

single-lanes: single-lane-signoff single-lane-other

single-lane-signoff:
	$(call release_steps,$(SINGLE_SIGNOFF_STEPS),$(SINGLE_LOGS),SIGNOFF_CORES=$(SINGLE_SIGNOFF_CORES),none,)

single-lane-other:
	$(call release_steps,$(SINGLE_OTHER_STEPS),$(SINGLE_LOGS),SIGNOFF_CORES=$(SINGLE_OTHER_CORES) CHECK_THREADS=$(SINGLE_OTHER_CORES),none,)

single-gds:
	$(MAKE) gds $(SINGLE_SETTINGS)

single-handoff:
	$(MAKE) handoff $(SINGLE_SETTINGS)

# at the release bars, with the layout faults planted and the lock beside the project
single-signoff:
	signoff run $(SINGLE_CONFIG) -D build=$(SINGLE) -j $(SIGNOFF_CORES) --release --out $(SINGLE_SIGNOFF)

single-receive:
	signoff run $(SINGLE_CONFIG) -D build=$(SINGLE) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(SINGLE_RECEIVE)

single-power:
	$(MAKE) power-symbol TOP=$(SINGLE_TOP) POWER_CONFIG=$(SINGLE_CONFIG) POWER_NAME=$(SINGLE_TOP) \
	  POWER_DEFINES="-D build=$(SINGLE)" POWER_DIR=$(SINGLE)/power POWER_OUT=build/signoff RECEIVE_DIR=$(SINGLE_RECEIVE) \
	  SYMBOL_FROM_NS=$(SINGLE_SYMBOL_FROM_NS) SYMBOL_TO_NS=$(SINGLE_SYMBOL_TO_NS) SYMBOL_BUSY_START_NS=$(SINGLE_BUSY_START_NS)

$(addprefix single-check-,$(SINGLE_OWN_CHECKS) port-skew port-timing flat-timing): single-check-%:
	$(MAKE) $* $(SINGLE_SETTINGS) CHECK_THREADS=$(or $(CHECK_THREADS),4)

single-gating:
	$(MAKE) gating-check GATING_DESIGN=design_single.json GATING_DIR=$(SINGLE)/gating

single-pictures:
	$(MAKE) picture units-picture routed-picture $(SINGLE_SETTINGS) --assume-old=$(SINGLE)/place/$(SINGLE_TOP).odb \
	  --assume-old=$(SINGLE)/final/$(SINGLE_TOP).odb

# port skew and flat timing read the whole run's three SPEFs and its report; these steps wait for them
SINGLE_SPEF = $(patsubst %,$(SINGLE_SIGNOFF)/parasitics/%.spef,$(SPEF_CORNERS))
single-parasitics:
	@for minute in $$(seq 60); do \
	  sizes=$$(stat -c %s $(SINGLE_SPEF) 2>/dev/null | tr '\n' ' '); sleep 60; \
	  if [ $$(echo $$sizes | wc -w) -eq 3 ] && [ "$$sizes" = "$$(stat -c %s $(SINGLE_SPEF) 2>/dev/null | tr '\n' ' ')" ]; then \
	    ls -l $(SINGLE_SPEF); exit 0; \
	  fi; \
	done; echo "single: no complete sign-off parasitics in $(SINGLE_SIGNOFF) after an hour"; exit 1

single-signoff-report:
	@for minute in $$(seq 180); do \
	  if [ -s $(SINGLE_SIGNOFF)/report.json ]; then ls -l $(SINGLE_SIGNOFF)/report.json; exit 0; fi; \
	  sleep 60; \
	done; echo "single: no sign-off report in $(SINGLE_SIGNOFF) after three hours"; exit 1

# the main figures of the derivative, which the whole run compares with runs/signoff.csv
single-record:
	signoff run $(SINGLE_CONFIG) -D build=$(SINGLE) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) --record \
	  --out build/signoff/$(SINGLE_TOP)_record

# the drop map, clock trees, overflow and bonding pictures, once the whole run's drop map is written
single-handoff-pictures:
	$(MAKE) handoff-pictures $(SINGLE_SETTINGS)
