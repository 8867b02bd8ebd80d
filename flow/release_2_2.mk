# release 2.2: STATUS.clipped also counts branch B's soft bits and the branch sums, made in metal only on
# the layout of release 2.1, which make rebuilds first and compares with the DEF that release 2.1 handed over

RELEASE_2_2 := build/release_2_2
RELEASE_2_2_CONFIG := signoff/$(TOP)_release_2_2.toml
RELEASE_2_2_NAME := $(TOP)-release_2_2
RELEASE_2_2_SIGNOFF := build/signoff/$(TOP)_release_2_2
RELEASE_2_2_RECORD := build/signoff/$(TOP)_release_2_2_record
RELEASE_2_2_RECEIVE := build/signoff/$(TOP)_release_2_2_receive
RELEASE_2_2_CHECKS = $(RELEASE_2_2)/checks
RELEASE_2_2_HANDOFF := handoff/release_2_2
RELEASE_2_2_PLAN = $(RELEASE_2_2)/plan/plan.tcl
RELEASE_2_2_NETS = $(RELEASE_2_2)/edit/nets.txt
RELEASE_2_2_LOGS := $(RELEASE_2_2)/logs

# the final DEF of release 2.1 as handoff/manifest.tsv gives it
RELEASE_2_1_DEF_SHA256 := $(shell awk '$$1 == "$(TOP).def" {print $$3}' handoff/manifest.tsv)

# GDS layer and datatype of the drawing and fill of the layers that the plan routes on: Metal1, Via1,
# Metal2, Via2 and Metal3
RELEASE_2_2_MASKS := 8/0 8/22 19/0 10/0 10/22 29/0 30/0 30/22

# the ECO on release 2.1's layout, edited and routed by its plan on Metal1 to Metal3, with the start's
# metal fill kept away from the new wires
RELEASE_2_2_ECO = BUILD=$(RELEASE) ECO_BUILD=$(RELEASE_2_2) ECO_PATCH=eco/clipped_branches.patch ECO_METHOD=plan \
  ECO_PLANNER=eco/clipped_branches_plan.py ECO_ROUTING_LAYERS=Metal1-Metal3 ECO_KEEP_METAL_FILL=1 \
  ECO_MASK_LAYERS="$(RELEASE_2_2_MASKS)"

# the ECO layout's own folders for the hand-off and the project's checks; the pad list is checked on the
# final layout, which keeps the floorplan's pads, and the IR drop takes the patched RTL's activity
RELEASE_2_2_FOLDERS = BUILD=$(RELEASE_2_2) CHECKS_DIR=$(RELEASE_2_2_CHECKS) SIGNOFF_OUT=$(RELEASE_2_2_SIGNOFF) \
  FLOORPLAN_DIR=$(RELEASE_2_2)/final SPARES_USED=$(RELEASE_2_2_PLAN) ACTIVITY_DESIGN=$(RELEASE_2_2)/src/design.json \
  HANDOFF_DIR=$(RELEASE_2_2_HANDOFF) HANDOFF_MASKS=$(RELEASE_2_2)/final/masks.txt

# the own checks read the parasitics of release 2.2's sign-off run and fail without them; starting
# utilization is left out, as a figure of the floorplan that a metal-only change keeps
RELEASE_2_2_OWN_CHECKS := scan-shift fourstate flat-timing port-skew backend-checks
RELEASE_2_2_CHECK_SETTINGS = $(RELEASE_2_2_FOLDERS) CHECK_STAGE=final REQUIRE_SIGNOFF_SPEF=1 REQUIRE_SIGNOFF_REPORT=1

# every step of make signoff, each to its end: the layouts and views first, then the whole sign-off
# run beside the other steps, which read only what the first ones built
RELEASE_2_2_BUILD_STEPS := release-2.2-base release-2.2-start release-2.2-eco release-2.2-handoff
RELEASE_2_2_SIGNOFF_STEPS := release-2.2-signoff
RELEASE_2_2_OTHER_STEPS := release-2.2-record release-2.2-receive release-2.2-power \
  $(addprefix release-2.2-check-,$(filter-out flat-timing port-skew,$(RELEASE_2_2_OWN_CHECKS))) release-2.2-gating \
  release-2.2-picture release-2.2-parasitics release-2.2-check-port-skew release-2.2-signoff-report \
  release-2.2-check-flat-timing
RELEASE_2_2_STEPS := $(RELEASE_2_2_BUILD_STEPS) $(RELEASE_2_2_SIGNOFF_STEPS) $(RELEASE_2_2_OTHER_STEPS)
# the whole run takes ten cores and the other steps the rest
RELEASE_2_2_SIGNOFF_CORES := 10
RELEASE_2_2_OTHER_CORES := 4

.PHONY: signoff release-2.2 release-2.2-build release-2.2-lanes release-2.2-lane-signoff release-2.2-lane-other
.PHONY: $(RELEASE_2_2_STEPS) release-2.2-checks release-2.2-handoff-files release-2.2-parasitics release-2.2-signoff-report

signoff: release-2.2

# after the first step release 2.1's finished layout is taken as it stands, so that no later step
# builds it again; a failed lane fails the release once both have run to their end
RELEASE_2_2_KEEP := --assume-old=$(RELEASE_FINAL) --assume-old=$(RELEASE)/final/$(TOP).def
release-2.2:
	@status=0; \
	$(MAKE) --no-print-directory release-2.2-build || status=1; \
	$(MAKE) --no-print-directory -j 2 -k release-2.2-lanes $(RELEASE_2_2_KEEP) || status=1; \
	if [ $$status -ne 0 ]; then echo "release 2.2: failed steps are listed above"; exit 1; fi; \
	echo "release 2.2: every step passed"

release-2.2-build:
	$(call release_steps,$(RELEASE_2_2_BUILD_STEPS),$(RELEASE_2_2_LOGS),,release-2.2-base,$(RELEASE_2_2_KEEP))

release-2.2-lanes: release-2.2-lane-signoff release-2.2-lane-other

release-2.2-lane-signoff:
	$(call release_steps,$(RELEASE_2_2_SIGNOFF_STEPS),$(RELEASE_2_2_LOGS),SIGNOFF_CORES=$(RELEASE_2_2_SIGNOFF_CORES),none,$(RELEASE_2_2_KEEP))

release-2.2-lane-other:
	$(call release_steps,$(RELEASE_2_2_OTHER_STEPS),$(RELEASE_2_2_LOGS),SIGNOFF_CORES=$(RELEASE_2_2_OTHER_CORES) THREADS=$(RELEASE_2_2_OTHER_CORES),none,$(RELEASE_2_2_KEEP))

# release 2.1's layout and GDS at its pinned thread count, and its final DEF against the one it handed over
release-2.2-base:
	$(MAKE) gds BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS)

release-2.2-start:
	@test -n "$(RELEASE_2_1_DEF_SHA256)" || { echo "release 2.2: handoff/manifest.tsv gives no $(TOP).def"; exit 1; }
	echo "$(RELEASE_2_1_DEF_SHA256)  $(RELEASE)/final/$(TOP).def" | sha256sum --check

# the patched copy and its synthesis, the plan, edit, routing, finish and GDS with the start's fill at the
# ECO's pinned four threads, then the changed masks and the density of the result side by side
release-2.2-eco:
	$(MAKE) metal-eco metal-eco-layout metal-eco-synth $(RELEASE_2_2_ECO)
	$(MAKE) -j 2 metal-eco-masks metal-eco-density $(RELEASE_2_2_ECO) ECO_THREADS=6 ECO_CPUS=0-13
	test -s $(RELEASE_2_2_PLAN) && test -s $(RELEASE_2_2_NETS) \
	  || { echo "release 2.2: no plan or net list of the edit in $(RELEASE_2_2)"; exit 1; }

release-2.2-handoff:
	$(MAKE) handoff $(RELEASE_2_2_FOLDERS) THREADS=$(RELEASE_THREADS)

release-2.2-record:
	signoff run $(RELEASE_2_2_CONFIG) -D eco_build=$(RELEASE_2_2) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) \
	  --record --out $(RELEASE_2_2_RECORD)

release-2.2-signoff:
	signoff run $(RELEASE_2_2_CONFIG) -D eco_build=$(RELEASE_2_2) --release -j $(SIGNOFF_CORES) --out $(RELEASE_2_2_SIGNOFF)

release-2.2-receive:
	signoff run $(RELEASE_2_2_CONFIG) -D eco_build=$(RELEASE_2_2) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) \
	  --out $(RELEASE_2_2_RECEIVE)

release-2.2-power:
	$(MAKE) power-symbol POWER_CONFIG=$(RELEASE_2_2_CONFIG) POWER_NAME=$(RELEASE_2_2_NAME) \
	  POWER_DEFINES="-D eco_build=$(RELEASE_2_2)" POWER_DIR=$(RELEASE_2_2)/power POWER_OUT=build/signoff/release_2_2 \
	  RECEIVE_DIR=$(RELEASE_2_2_RECEIVE)

$(addprefix release-2.2-check-,$(RELEASE_2_2_OWN_CHECKS)): release-2.2-check-%:
	$(MAKE) $* $(RELEASE_2_2_CHECK_SETTINGS)

# flat timing and port skew read the three SPEFs of the whole run beside them, which its extraction
# writes early on; this step waits for them to stand unchanged for a minute, and fails after an hour
RELEASE_2_2_SPEF = $(patsubst %,$(RELEASE_2_2_SIGNOFF)/parasitics/%.spef,$(SPEF_CORNERS))
release-2.2-parasitics:
	@for minute in $$(seq 60); do \
	  sizes=$$(stat -c %s $(RELEASE_2_2_SPEF) 2>/dev/null | tr '\n' ' '); sleep 60; \
	  if [ $$(echo $$sizes | wc -w) -eq 3 ] && [ "$$sizes" = "$$(stat -c %s $(RELEASE_2_2_SPEF) 2>/dev/null | tr '\n' ' ')" ]; then \
	    ls -l $(RELEASE_2_2_SPEF); exit 0; \
	  fi; \
	done; echo "release 2.2: no complete sign-off parasitics in $(RELEASE_2_2_SIGNOFF) after an hour"; exit 1

# flat timing compares its slacks with the whole run's report, which sign-off writes at its end; this step
# waits for it, and fails after three hours (the run empties its folder as it starts, long before this step)
release-2.2-signoff-report:
	@for minute in $$(seq 180); do \
	  if [ -s $(RELEASE_2_2_SIGNOFF)/report.json ]; then ls -l $(RELEASE_2_2_SIGNOFF)/report.json; exit 0; fi; \
	  sleep 60; \
	done; echo "release 2.2: no sign-off report in $(RELEASE_2_2_SIGNOFF) after three hours"; exit 1

# the testbench of the patched copy with its gates as built and open
release-2.2-gating:
	$(MAKE) gating-check GATING_DESIGN=$(RELEASE_2_2)/src/design.json GATING_DIR=$(RELEASE_2_2)/gating

release-2.2-picture: runs/release_2_2.png

# the own checks on a copy of the ECO layout, for sign-off's layout faults
release-2.2-checks:
	$(MAKE) $(RELEASE_2_2_OWN_CHECKS) $(RELEASE_2_2_FOLDERS)

# the small views and the manifest into handoff/release_2_2, once the release's views are built
release-2.2-handoff-files:
	$(MAKE) handoff-files $(RELEASE_2_2_FOLDERS) THREADS=$(RELEASE_THREADS)

runs/release_2_2.png: $(abspath $(RELEASE_2_2)/final/$(TOP).def $(RELEASE_2_2_PLAN) $(RELEASE_2_2_NETS)) \
    scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) eco --def $(RELEASE_2_2)/final/$(TOP).def --lef $(LAYOUT_LEFS) --used $(RELEASE_2_2_PLAN) \
	  --nets $(RELEASE_2_2_NETS) -o $@
