# releases: each is built from the sources of its own commit, unpacked into the build folder with a
# build folder of its own, since main's sources have moved on, and signed off from this project's root
# against its limits on a design description whose paths start from here; release 2.2 (flow/release_2_2.mk)
# starts from release 2.1's layout

RELEASE_SOURCES := build/release_sources
RELEASE_2_1_COMMIT := 7dc24499e54d84e7cdaaa22a4dc4b50ef066f4f9
RELEASE_2_2_COMMIT := 5065988fd4c5aa8438d623efbe2be9d094eb1ee4
SOURCE_2_1 := $(RELEASE_SOURCES)/release_2_1
SOURCE_2_2 := $(RELEASE_SOURCES)/release_2_2

RELEASE := $(SOURCE_2_1)/build/release
RELEASE_THREADS := 8
SIGNOFF_CORES ?= 10
SIGNOFF_DIR := build/signoff/$(TOP)
RECEIVE_DIR := build/signoff/$(TOP)_receive
RECORD_DIR := build/signoff/$(TOP)_record
RELEASE_2_1_CONFIG := signoff/$(TOP)_release_2_1.toml
RELEASE_2_1_DEFINES := -D build=$(RELEASE) -D source=$(SOURCE_2_1)
RELEASE_2_1_DESIGN := $(RELEASE)/design_from_root.json

# a release compares its main figures with runs/signoff.csv and can't write it, so the checks that give
# those figures run first with --record
RECORDED_CHECKS := bench,size,placement,sdc,constrained,exceptions,slack,power,routing

# the receive load, the workload run's processing interval in func; the configuration's default load
# is the memory test, which is the heavier one
RECEIVE_LOAD := -D power_mode=func -D power_test=workload -D power_from=busy_start_ns -D power_to=busy_end_ns

# make in a commit's tree, without the variables that this project's make files export, which name this
# project's sources and views; THREADS and the sign-off cores are passed on the command line
TREE_UNEXPORT := TOP THREADS TECH_LEF CELL_LEF IO_LEF BONDPAD_LEF SRAM_LEFS STDCELL_LIB_SLOW IO_LIB_SLOW IO_LIB_EMPTY \
  SRAM_LIBS_SLOW RTL_FILES SDC_FILE SDC_DIR RC_TCL IO_FILLER_LIB SYNTH_LIBS EQUIV_THREADS EQUIV_BUDGET EQUIV_CLOCKS
TREE_MAKE = env $(addprefix -u ,$(TREE_UNEXPORT)) $(MAKE)

# a commit's tree, a clone whose HEAD is the commit, since the ECO copies its sources from HEAD; a tree
# that already holds the commit unchanged is kept with its build folder: $(call release_source,COMMIT,FOLDER)
define release_source
	if [ "$$(git -C $(2) rev-parse HEAD 2>/dev/null)" = "$(1)" ] && git -C $(2) diff --quiet HEAD; then \
	  echo "$(2) holds $(1) unchanged"; \
	else \
	  rm -rf $(2) && mkdir -p $(dir $(2)) && git clone -q --shared --no-checkout . $(2) && git -C $(2) checkout -q --detach $(1); \
	fi
endef

# release 2.1's steps: the layout and the project's own checks in its tree, sign-off here; the own
# timing checks read the parasitics of this run's sign-off and fail without them
RELEASE_LOGS := build/release_2_1_logs
RELEASE_2_1_TREE_STEPS := gds handoff scan-shift fourstate flat-timing port-skew correlation utilization backend-checks \
  hold-buffers gating-check handoff-pictures routed-picture
RELEASE_STEPS := release-2.1-sources release-2.1-gds release-2.1-handoff release-2.1-design release-2.1-signoff-record \
  release-2.1-signoff-release release-2.1-signoff-receive release-2.1-power-symbol \
  $(addprefix release-2.1-,$(filter-out gds handoff,$(RELEASE_2_1_TREE_STEPS)))
RELEASE_SETTINGS := BUILD=build/release THREADS=$(RELEASE_THREADS) CHECK_STAGE=final \
  SIGNOFF_OUT=$(abspath $(SIGNOFF_DIR)) REQUIRE_SIGNOFF_SPEF=1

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

# make signoff: release 2.4 of the two-branch chip (flow/chip.mk) and release 1.2 of the single-tuner
# derivative (flow/single.mk), both from this project's sources, side by side, each step to its end; the
# failed steps are listed and fail the whole. Release 2.2 (make release-2.2) and the equivalence of the
# two-branch configuration with its patched RTL (make signoff-equivalence) stay for the commit at which
# main's RTL was release 2.2's, and are not part of it.
.PHONY: signoff signoff-equivalence
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k chip single || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: failed steps are listed above"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-equivalence:
	$(call release_steps,equivalence-release-2.2 equivalence-release-2.2-mutant,build/equivalence_logs,THREADS=2 EQUIV_THREADS=2,none,)

# release 2.1, the layout that release 2.2's metal edit starts from, signed off as it was at its commit;
# after the layout the final database is taken as it stands, so that a failed layout is not run again
RELEASE_FINAL := $(abspath $(RELEASE))/final/$(TOP).odb
.PHONY: release-2.1 release-2.1-sources release-2.1-design $(addprefix release-2.1-,$(RELEASE_2_1_TREE_STEPS))
.PHONY: release-2.1-signoff-record release-2.1-signoff-release release-2.1-signoff-receive release-2.1-power-symbol

release-2.1:
	$(call release_steps,$(RELEASE_STEPS),$(RELEASE_LOGS),,none,)

release-2.1-sources:
	$(call release_source,$(RELEASE_2_1_COMMIT),$(SOURCE_2_1))

$(addprefix release-2.1-,$(RELEASE_2_1_TREE_STEPS)): release-2.1-%:
	$(TREE_MAKE) -C $(SOURCE_2_1) $* $(RELEASE_SETTINGS) $(if $(filter gds,$*),,--assume-old=build/release/final/$(TOP).odb)

# release 2.1's design description with its paths from this project's root, and its faults' patches
# for its tree
release-2.1-design:
	python3 scripts/prefix_design.py $(SOURCE_2_1)/design.json $(SOURCE_2_1) --cases tests/cases -o $(RELEASE_2_1_DESIGN)
	mkdir -p $(RELEASE)/faults
	for patch in $(SOURCE_2_1)/tests/faults/*.patch; do \
	  python3 scripts/prefix_patch.py $$patch $(SOURCE_2_1) -o $(RELEASE)/faults/$$(basename $$patch) || exit 1; \
	done

release-2.1-signoff-record:
	signoff run $(RELEASE_2_1_CONFIG) $(RELEASE_2_1_DEFINES) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) --record --out $(RECORD_DIR)

release-2.1-signoff-release:
	signoff run $(RELEASE_2_1_CONFIG) $(RELEASE_2_1_DEFINES) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)

release-2.1-signoff-receive:
	signoff run $(RELEASE_2_1_CONFIG) $(RELEASE_2_1_DEFINES) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) --out $(RECEIVE_DIR)

release-2.1-power-symbol:
	$(MAKE) power-symbol POWER_CONFIG=$(RELEASE_2_1_CONFIG) POWER_DEFINES="$(RELEASE_2_1_DEFINES)" RECEIVE_DIR=$(RECEIVE_DIR)
