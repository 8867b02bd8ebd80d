# release 2.2: STATUS.clipped also counts branch B's soft bits and the branch sums, made in metal only on
# the layout of release 2.1. Main's sources have moved on, so both layouts are built from the sources of
# their own commits, unpacked into the build folder, each with a build folder of its own: release 2.1's
# base from its release commit, and the ECO from release 2.2's commit. Sign-off runs from this project's
# root, against its limits, on a design description whose paths start from here.

RELEASE_2_1 := $(RELEASE)
RELEASE_2_2 := $(SOURCE_2_2)/build/release_2_2
RELEASE_2_2_CONFIG := signoff/$(TOP)_release_2_2.toml
RELEASE_2_2_NAME := $(TOP)-release_2_2
RELEASE_2_2_SIGNOFF := build/signoff/$(TOP)_release_2_2
RELEASE_2_2_RECORD := build/signoff/$(TOP)_release_2_2_record
RELEASE_2_2_RECEIVE := build/signoff/$(TOP)_release_2_2_receive
RELEASE_2_2_LOGS := build/release_2_2_logs
RELEASE_2_2_DEFINES := -D eco_build=$(RELEASE_2_2) -D source=$(SOURCE_2_2)
RELEASE_2_2_DESIGN := $(RELEASE_2_2)/src/design_from_root.json

# the final DEF of release 2.1 as this project's handoff/manifest.tsv gives it
RELEASE_2_1_DEF_SHA256 := $(shell awk '$$1 == "$(TOP).def" {print $$3}' handoff/manifest.tsv)

# the steps of release 2.2's own make file that run the project's checks on the ECO layout; they read
# the parasitics and report of this project's sign-off run
RELEASE_2_2_TREE_STEPS := release-2.2-check-scan-shift release-2.2-check-fourstate release-2.2-check-backend-checks \
  release-2.2-gating release-2.2-parasitics release-2.2-check-port-skew release-2.2-signoff-report \
  release-2.2-check-flat-timing

# every step of make release-2.2, each to its end: the trees and layouts first, then the whole sign-off
# run beside the other steps, which read only what the first ones built
RELEASE_2_2_BUILD_STEPS := release-2.2-sources release-2.2-base release-2.2-start release-2.2-eco release-2.2-handoff \
  release-2.2-design
RELEASE_2_2_SIGNOFF_STEPS := release-2.2-signoff
RELEASE_2_2_OTHER_STEPS := release-2.2-record release-2.2-receive release-2.2-power $(RELEASE_2_2_TREE_STEPS)
RELEASE_2_2_STEPS := $(RELEASE_2_2_BUILD_STEPS) $(RELEASE_2_2_SIGNOFF_STEPS) $(RELEASE_2_2_OTHER_STEPS)
# the whole run takes ten cores and the other steps the rest
RELEASE_2_2_SIGNOFF_CORES := 10
RELEASE_2_2_OTHER_CORES := 4

# release 2.2's tree takes release 2.1's finished layout as it stands, so that its flow scripts, which
# differ in the ECO stages, do not build it again; it reads this project's sign-off run
RELEASE_2_2_TREE := RELEASE=$(abspath $(RELEASE_2_1)) RELEASE_2_2_SIGNOFF=$(abspath $(RELEASE_2_2_SIGNOFF)) \
  --assume-old=$(abspath $(RELEASE_2_1))/final/$(TOP).odb --assume-old=$(abspath $(RELEASE_2_1))/final/$(TOP).def

.PHONY: release-2.2 release-2.2-build release-2.2-lanes release-2.2-lane-signoff release-2.2-lane-other
.PHONY: $(RELEASE_2_2_STEPS)

release-2.2:
	@status=0; \
	$(MAKE) --no-print-directory release-2.2-build || status=1; \
	$(MAKE) --no-print-directory -j 2 -k release-2.2-lanes || status=1; \
	if [ $$status -ne 0 ]; then echo "release 2.2: failed steps are listed above"; exit 1; fi; \
	echo "release 2.2: every step passed"

release-2.2-build:
	$(call release_steps,$(RELEASE_2_2_BUILD_STEPS),$(RELEASE_2_2_LOGS),,none,)

release-2.2-lanes: release-2.2-lane-signoff release-2.2-lane-other

release-2.2-lane-signoff:
	$(call release_steps,$(RELEASE_2_2_SIGNOFF_STEPS),$(RELEASE_2_2_LOGS),SIGNOFF_CORES=$(RELEASE_2_2_SIGNOFF_CORES),none,)

release-2.2-lane-other:
	$(call release_steps,$(RELEASE_2_2_OTHER_STEPS),$(RELEASE_2_2_LOGS),SIGNOFF_CORES=$(RELEASE_2_2_OTHER_CORES) THREADS=$(RELEASE_2_2_OTHER_CORES),none,)

release-2.2-sources:
	$(call release_source,$(RELEASE_2_1_COMMIT),$(SOURCE_2_1))
	$(call release_source,$(RELEASE_2_2_COMMIT),$(SOURCE_2_2))

# release 2.1's layout and GDS from its own sources at its pinned thread count
release-2.2-base:
	$(TREE_MAKE) -C $(SOURCE_2_1) gds BUILD=build/release THREADS=$(RELEASE_THREADS)

release-2.2-start:
	@test -n "$(RELEASE_2_1_DEF_SHA256)" || { echo "release 2.2: handoff/manifest.tsv gives no $(TOP).def"; exit 1; }
	echo "$(RELEASE_2_1_DEF_SHA256)  $(RELEASE_2_1)/final/$(TOP).def" | sha256sum --check

# the patched copy, its synthesis, the plan, edit, routing, finish and GDS, masks and density, and the
# hand-off views, all by release 2.2's own make file
# the tree's own copy of the pad ring's timing view, which its hand-off and checks read
release-2.2-eco:
	$(TREE_MAKE) -C $(SOURCE_2_2) build/kit/iboc_io_fillers.lib
	$(TREE_MAKE) -C $(SOURCE_2_2) release-2.2-eco $(RELEASE_2_2_TREE)

release-2.2-handoff:
	$(TREE_MAKE) -C $(SOURCE_2_2) release-2.2-handoff $(RELEASE_2_2_TREE)

# the patched copy's design description with its paths from this project's root, and the faults'
# patches of release 2.2's tree for the patched copy's sources
release-2.2-design:
	python3 scripts/prefix_design.py $(RELEASE_2_2)/src/design.json $(SOURCE_2_2) -o $(RELEASE_2_2_DESIGN)
	mkdir -p $(RELEASE_2_2)/faults
	for patch in $(SOURCE_2_2)/tests/faults/*.patch; do \
	  python3 scripts/prefix_patch.py $$patch $(RELEASE_2_2)/src -o $(RELEASE_2_2)/faults/$$(basename $$patch) || exit 1; \
	done

release-2.2-record:
	signoff run $(RELEASE_2_2_CONFIG) $(RELEASE_2_2_DEFINES) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) \
	  --record --out $(RELEASE_2_2_RECORD)

release-2.2-signoff:
	signoff run $(RELEASE_2_2_CONFIG) $(RELEASE_2_2_DEFINES) --release -j $(SIGNOFF_CORES) --out $(RELEASE_2_2_SIGNOFF)

release-2.2-receive:
	signoff run $(RELEASE_2_2_CONFIG) $(RELEASE_2_2_DEFINES) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) \
	  --out $(RELEASE_2_2_RECEIVE)

release-2.2-power:
	$(MAKE) power-symbol POWER_CONFIG=$(RELEASE_2_2_CONFIG) POWER_NAME=$(RELEASE_2_2_NAME) \
	  POWER_DEFINES="$(RELEASE_2_2_DEFINES)" POWER_DIR=$(RELEASE_2_2)/power POWER_OUT=build/signoff/release_2_2 \
	  RECEIVE_DIR=$(RELEASE_2_2_RECEIVE)

$(RELEASE_2_2_TREE_STEPS):
	$(TREE_MAKE) -C $(SOURCE_2_2) $@ THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) $(RELEASE_2_2_TREE)

