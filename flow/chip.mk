# release 2.4 of the two-branch chip from this project's own sources: its layout from synthesis to GDS,
# the hand-off views, the whole sign-off run of signoff/iboc_chip.toml at the release bars in every mode
# and corner with its faults, the receive load, the power over one symbol (flow/power.mk's window), the
# project's own checks on its layout, the port timing and the correlation with sign-off on the run's
# sign-off parasitics, and the pictures

CHIP := build/chip
CHIP_TOP := iboc_chip
CHIP_CONFIG := signoff/$(CHIP_TOP).toml
CHIP_SIGNOFF := build/signoff/$(CHIP_TOP)
CHIP_RECEIVE := build/signoff/$(CHIP_TOP)_receive
CHIP_LOGS := build/chip_logs
# the layout's eight threads on the lower cores, so that it can run beside the derivative's on the upper
CHIP_THREADS := 8
CHIP_CPUS := 0-6
CHIP_SETTINGS = TOP=$(CHIP_TOP) BUILD=$(CHIP) THREADS=$(CHIP_THREADS) CPUS=$(CHIP_CPUS) CHECK_STAGE=final \
  CHECKS_DIR=$(CHIP)/checks SIGNOFF_OUT=$(CHIP_SIGNOFF) REQUIRE_SIGNOFF_SPEF=1 REQUIRE_SIGNOFF_REPORT=1

CHIP_OWN_CHECKS := scan-shift fourstate utilization backend-checks hold-buffers
CHIP_BUILD_STEPS := chip-gds chip-handoff
CHIP_SIGNOFF_STEPS := chip-signoff
CHIP_OTHER_STEPS := chip-record chip-receive chip-power $(addprefix chip-check-,$(CHIP_OWN_CHECKS)) chip-gating \
  chip-pictures chip-parasitics chip-check-port-skew chip-check-port-timing chip-signoff-report chip-check-flat-timing \
  chip-check-correlation chip-handoff-pictures
CHIP_STEPS := $(CHIP_BUILD_STEPS) $(CHIP_SIGNOFF_STEPS) $(CHIP_OTHER_STEPS)
CHIP_SIGNOFF_CORES := 5
CHIP_OTHER_CORES := 2

.PHONY: chip chip-build chip-lanes chip-lane-signoff chip-lane-other $(CHIP_STEPS)

chip:
	@status=0; \
	$(MAKE) --no-print-directory chip-build || status=1; \
	$(MAKE) --no-print-directory -j 2 -k chip-lanes || status=1; \
	if [ $$status -ne 0 ]; then echo "chip: failed steps are listed above"; exit 1; fi; \
	echo "chip: every step passed"

chip-build:
	$(call release_steps,$(CHIP_BUILD_STEPS),$(CHIP_LOGS),,none,)

chip-lanes: chip-lane-signoff chip-lane-other

chip-lane-signoff:
	$(call release_steps,$(CHIP_SIGNOFF_STEPS),$(CHIP_LOGS),SIGNOFF_CORES=$(CHIP_SIGNOFF_CORES),none,)

chip-lane-other:
	$(call release_steps,$(CHIP_OTHER_STEPS),$(CHIP_LOGS),SIGNOFF_CORES=$(CHIP_OTHER_CORES) CHECK_THREADS=$(CHIP_OTHER_CORES),none,)

chip-gds:
	$(MAKE) gds $(CHIP_SETTINGS)

chip-handoff:
	$(MAKE) handoff $(CHIP_SETTINGS)

# at the release bars, with the layout faults planted and the lock beside the project
chip-signoff:
	signoff run $(CHIP_CONFIG) -D build=$(CHIP) -j $(SIGNOFF_CORES) --release --out $(CHIP_SIGNOFF)

chip-receive:
	signoff run $(CHIP_CONFIG) -D build=$(CHIP) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(CHIP_RECEIVE)

chip-power:
	$(MAKE) power-symbol TOP=$(CHIP_TOP) POWER_CONFIG=$(CHIP_CONFIG) POWER_DEFINES="-D build=$(CHIP)" \
	  POWER_DIR=$(CHIP)/power POWER_OUT=build/signoff RECEIVE_DIR=$(CHIP_RECEIVE)

$(addprefix chip-check-,$(CHIP_OWN_CHECKS) port-skew port-timing flat-timing correlation): chip-check-%:
	$(MAKE) $* $(CHIP_SETTINGS) CHECK_THREADS=$(or $(CHECK_THREADS),4)

chip-gating:
	$(MAKE) gating-check GATING_DESIGN=design.json GATING_DIR=$(CHIP)/gating

chip-pictures:
	$(MAKE) picture routed-picture $(CHIP_SETTINGS) --assume-old=$(CHIP)/place/$(CHIP_TOP).odb \
	  --assume-old=$(CHIP)/final/$(CHIP_TOP).odb

# port skew, flat timing and the correlation read the whole run's three SPEFs and its report; these
# steps wait for them
CHIP_SPEF = $(patsubst %,$(CHIP_SIGNOFF)/parasitics/%.spef,$(SPEF_CORNERS))
chip-parasitics:
	@for minute in $$(seq 60); do \
	  sizes=$$(stat -c %s $(CHIP_SPEF) 2>/dev/null | tr '\n' ' '); sleep 60; \
	  if [ $$(echo $$sizes | wc -w) -eq 3 ] && [ "$$sizes" = "$$(stat -c %s $(CHIP_SPEF) 2>/dev/null | tr '\n' ' ')" ]; then \
	    ls -l $(CHIP_SPEF); exit 0; \
	  fi; \
	done; echo "chip: no complete sign-off parasitics in $(CHIP_SIGNOFF) after an hour"; exit 1

chip-signoff-report:
	@for minute in $$(seq 180); do \
	  if [ -s $(CHIP_SIGNOFF)/report.json ]; then ls -l $(CHIP_SIGNOFF)/report.json; exit 0; fi; \
	  sleep 60; \
	done; echo "chip: no sign-off report in $(CHIP_SIGNOFF) after three hours"; exit 1

# the main figures of the chip, which the whole run compares with runs/signoff.csv
chip-record:
	signoff run $(CHIP_CONFIG) -D build=$(CHIP) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) --record \
	  --out build/signoff/$(CHIP_TOP)_record

# the drop map, clock trees, overflow and bonding pictures, once the whole run's drop map is written
chip-handoff-pictures:
	$(MAKE) handoff-pictures $(CHIP_SETTINGS)
