# release 2.1: the layout rebuilt from the committed files at a pinned thread count with its hand-off
# views, the recorded figures, the whole sign-off run on it at the release bars (every check, and the
# faults that need the layout), the receive load's power and drop, the power over one symbol, the
# project's own checks and the pictures; make signoff runs release 2.2 (flow/release_2_2.mk), which
# starts from this layout

RELEASE := build/release
RELEASE_THREADS := 8
SIGNOFF_CORES ?= 10
SIGNOFF_DIR := build/signoff/$(TOP)
RECEIVE_DIR := build/signoff/$(TOP)_receive
RECORD_DIR := build/signoff/$(TOP)_record

# a release compares its main figures with runs/signoff.csv and can't write it, so the checks that give
# those figures run first with --record
RECORDED_CHECKS := bench,size,placement,sdc,constrained,exceptions,slack,power,routing

# the receive load, the workload run's processing interval in func; the configuration's default load
# is the memory test, which is the heavier one
RECEIVE_LOAD := -D power_mode=func -D power_test=workload -D power_from=busy_start_ns -D power_to=busy_end_ns

# every step runs even after one has failed, and the release then lists the failed steps and fails
RELEASE_LOGS := $(RELEASE)/logs
RELEASE_STEPS := gds handoff signoff-record signoff-release signoff-receive power-symbol \
  scan-shift fourstate flat-timing port-skew correlation utilization backend-checks hold-buffers gating-check handoff-pictures \
  routed-picture
# the own timing checks read the parasitics of this run's sign-off, and flat timing its report, and fail without them
RELEASE_SETTINGS := BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS) CHECK_STAGE=final SIGNOFF_OUT=$(SIGNOFF_DIR) \
  REQUIRE_SIGNOFF_SPEF=1 REQUIRE_SIGNOFF_REPORT=1

.PHONY: signoff-record signoff-release signoff-receive signoff-run

# after its own step the final layout is taken as it stands and as new, so that a failed layout is not
# run again for the routed picture, and the picture is always drawn again
RELEASE_FINAL := $(RELEASE)/final/$(TOP).odb

# each step of a release in a make call of its own, every one to its end; the failed ones are listed and
# fail the release: $(call release_steps,STEPS,LOG FOLDER,SETTINGS,FIRST STEP,MAKE OPTIONS AFTER IT)
define release_steps
	@mkdir -p $(2); failed=; \
	for step in $(1); do \
	  case $$step in $(4)) layout= ;; *) layout="$(5)" ;; esac; \
	  echo "release: $$step, started $$(date '+%F %T')"; \
	  if $(MAKE) --no-print-directory $$step $(3) $$layout > $(2)/$$step.log 2>&1; then \
	    echo "release: $$step passed"; \
	  else \
	    tail -n 15 $(2)/$$step.log; \
	    echo "release: $$step FAILED, see $(2)/$$step.log"; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "release: failed steps:"; \
	  for step in $$failed; do echo "  $$step  $(2)/$$step.log"; done; \
	  exit 1; \
	fi; \
	echo "release: every step passed"
endef

# release 2.1, the layout that release 2.2's metal edit starts from, signed off as it was at its commit
.PHONY: release-2.1
release-2.1:
	$(call release_steps,$(RELEASE_STEPS),$(RELEASE_LOGS),$(RELEASE_SETTINGS),gds,--assume-old=$(RELEASE_FINAL) --what-if=$(RELEASE_FINAL))

signoff-record:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) --record --out $(RECORD_DIR)

signoff-release:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)

signoff-receive:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(RECEIVE_DIR)

# the whole run at the ordinary bars, without recording, for a layout that is not yet the release
signoff-run:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)
