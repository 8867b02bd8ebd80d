# release 1.1: STATUS bit 5 (clipped), made in metal only on the layout of release 1.0

RELEASE_1_1 := build/release_1_1
RELEASE_1_1_CONFIG := signoff/$(TOP)_clipped.toml
RELEASE_1_1_SIGNOFF := build/signoff/$(TOP)_clipped
RELEASE_1_1_RECORD := build/signoff/$(TOP)_clipped_record
RELEASE_1_1_RECEIVE := build/signoff/$(TOP)_clipped_receive
RELEASE_1_1_CHECKS = $(RELEASE_1_1)/checks
RELEASE_1_1_HANDOFF := handoff/release_1_1
RELEASE_1_1_PLAN = $(RELEASE_1_1)/plan/plan.tcl
RELEASE_1_1_NETS = $(RELEASE_1_1)/edit/nets.txt

# the ECO on the finished release layout, edited and routed by its plan
RELEASE_1_1_ECO = BUILD=$(RELEASE) ECO_BUILD=$(RELEASE_1_1) ECO_PATCH=eco/status_clipped.patch ECO_METHOD=plan \
  ECO_PLANNER=eco/status_clipped_plan.py

# the ECO layout's own folders for the hand-off and the project's checks; the pad list is checked on the
# final layout, which keeps the floorplan's pads, and the IR drop takes the patched RTL's activity
RELEASE_1_1_FOLDERS = BUILD=$(RELEASE_1_1) CHECKS_DIR=$(RELEASE_1_1_CHECKS) SIGNOFF_OUT=$(RELEASE_1_1_SIGNOFF) \
  FLOORPLAN_DIR=$(RELEASE_1_1)/final SPARES_USED=$(RELEASE_1_1_PLAN) ACTIVITY_DESIGN=$(RELEASE_1_1)/src/design.json \
  HANDOFF_DIR=$(RELEASE_1_1_HANDOFF) HANDOFF_MASKS=$(RELEASE_1_1)/final/masks.txt

# starting utilization is left out, as a figure of the floorplan that a metal-only change keeps
RELEASE_1_1_OWN_CHECKS := scan-shift fourstate flat-timing port-skew backend-checks

.PHONY: release-1.1 release-1.1-eco release-1.1-receive release-1.1-checks release-1.1-handoff-files release-1.1-picture

release-1.1:
	$(MAKE) gds BUILD=$(RELEASE) THREADS=$(RELEASE_THREADS)
	$(MAKE) release-1.1-eco
	$(MAKE) handoff $(RELEASE_1_1_FOLDERS) THREADS=$(RELEASE_THREADS)
	signoff run $(RELEASE_1_1_CONFIG) -D eco_build=$(RELEASE_1_1) --only $(RECORDED_CHECKS) -j $(SIGNOFF_CORES) \
	  --record --out $(RELEASE_1_1_RECORD)
	signoff run $(RELEASE_1_1_CONFIG) -D eco_build=$(RELEASE_1_1) --release -j $(SIGNOFF_CORES) --out $(RELEASE_1_1_SIGNOFF)
	$(MAKE) release-1.1-receive
	$(MAKE) release-1.1-checks release-1.1-picture

# the patched copy and its synthesis, the edit, routing, finish, GDS and the changed masks
release-1.1-eco:
	$(MAKE) metal-eco metal-eco-layout metal-eco-synth metal-eco-masks $(RELEASE_1_1_ECO)
	test -s $(RELEASE_1_1_PLAN) && test -s $(RELEASE_1_1_NETS) \
	  || { echo "release 1.1: no plan or net list of the edit in $(RELEASE_1_1)"; exit 1; }

release-1.1-receive:
	signoff run $(RELEASE_1_1_CONFIG) -D eco_build=$(RELEASE_1_1) $(RECEIVE_LOAD) --only power,ir -j $(SIGNOFF_CORES) \
	  --out $(RELEASE_1_1_RECEIVE)

release-1.1-checks:
	$(MAKE) $(RELEASE_1_1_OWN_CHECKS) $(RELEASE_1_1_FOLDERS)

# the small views and the manifest into handoff/release_1_1, once the release's views are built
release-1.1-handoff-files:
	$(MAKE) handoff-files $(RELEASE_1_1_FOLDERS) THREADS=$(RELEASE_THREADS)

release-1.1-picture: runs/release_1_1.png

runs/release_1_1.png: $(abspath $(RELEASE_1_1)/final/$(TOP).def $(RELEASE_1_1_PLAN) $(RELEASE_1_1_NETS)) \
    scripts/handoff_pictures.py
	$(HANDOFF_PICTURE) eco --def $(RELEASE_1_1)/final/$(TOP).def --lef $(LAYOUT_LEFS) --used $(RELEASE_1_1_PLAN) \
	  --nets $(RELEASE_1_1_NETS) -o $@
