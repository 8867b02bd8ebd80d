# the release: the layout rebuilt from the committed files at a pinned thread count with its hand-off
# views, the recorded figures, the whole sign-off run on it at the release bars (every check, and the
# faults that need the layout), the receive load's power and drop, the power over one symbol, the
# project's own checks and the pictures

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

.PHONY: signoff signoff-receive signoff-run

signoff:
	$(MAKE) gds BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS)
	$(MAKE) handoff BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS)
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) --record --out $(RECORD_DIR)
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)
	$(MAKE) signoff-receive
	$(MAKE) power-symbol
	$(MAKE) checks backend-checks gating-check handoff-pictures BUILD=$(RELEASE)

signoff-receive:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(RECEIVE_DIR)

# the whole run at the ordinary bars, without recording, for a layout that is not yet the release
signoff-run:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)
