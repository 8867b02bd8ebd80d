# the release: the layout rebuilt from the committed files at a pinned thread count, the whole sign-off
# run on it, the receive load's power and drop, the project's own checks and the hand-off views

RELEASE := build/release
RELEASE_THREADS := 8
SIGNOFF_CORES ?= 10
SIGNOFF_DIR := build/signoff/$(TOP)
RECEIVE_DIR := build/signoff/$(TOP)_receive
RELEASE_DIR := build/signoff/$(TOP)_release

# the receive load, the workload run's processing interval in func; the configuration's default load
# is the memory test, which is the heavier one
RECEIVE_LOAD := -D power_mode=func -D power_test=workload -D power_from=busy_start_ns -D power_to=busy_end_ns

.PHONY: signoff signoff-receive signoff-release

signoff:
	$(MAKE) gds BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS)
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_DIR)
	$(MAKE) signoff-receive
	$(MAKE) checks backend-checks BUILD=$(RELEASE)

signoff-receive:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(RECEIVE_DIR)

# the release bars, with the faults that need the layout
signoff-release:
	signoff run signoff/$(TOP).toml -D build=$(RELEASE) --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)
