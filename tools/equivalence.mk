# equivalence of the placed, scan-stitched netlist with the RTL

EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 900
EQUIV_CLOCKS := clk tuner_bclk spi_sclk
export EQUIV_THREADS EQUIV_BUDGET EQUIV_CLOCKS

.PHONY: equivalence equivalence-mutant

equivalence: $(GLOBAL) $(NETLIST)
	tools/equivalence.sh $(GLOBAL) $(BUILD)/synth/stages $(EQUIV_DIR)/placed

# one gate changed in a copy of the netlist must end as a difference (exit 1), not as no answer
equivalence-mutant: $(GLOBAL) $(NETLIST)
	status=0; tools/equivalence.sh $(GLOBAL) $(BUILD)/synth/stages $(EQUIV_DIR)/mutant mutate || status=$$?; \
	  test $$status -eq 1

# The two-branch configuration of the shared RTL against release 2.2. The commit that folded release 2.2's
# patch into the sources holds exactly that release's RTL; its rtl/ is taken into the build folder and
# synthesized by this checkout's script, and the RTL of this checkout is proved equal to that netlist.
RELEASE_2_2_RTL_COMMIT := 536f130
RELEASE_2_2_RTL_DIR := build/equiv_release_2_2
RELEASE_2_2_RTL_NETLIST := $(RELEASE_2_2_RTL_DIR)/synth/iboc_chip.v

.PHONY: equivalence-release-2.2 equivalence-release-2.2-mutant

$(RELEASE_2_2_RTL_NETLIST): tools/synth.tcl constraints/iboc_chip.sdc constraints/iboc.sdc
	rm -rf $(RELEASE_2_2_RTL_DIR)/rtl $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE_2_2_RTL_COMMIT) rtl | tar -x -C $(RELEASE_2_2_RTL_DIR)
	TOP=iboc_chip SDC_FILE=constraints/iboc_chip.sdc SYNTH_DIR=$(abspath $(@D)) \
	  RTL_FILES="$$(ls $(RELEASE_2_2_RTL_DIR)/rtl/*.sv | sort)" \
	  gatesyn --run-record $(abspath $(@D))/run.json $(CURDIR)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

equivalence-release-2.2: $(RELEASE_2_2_RTL_NETLIST)
	TOP=iboc_chip tools/equivalence_release.sh $< $(RELEASE_2_2_RTL_DIR)/synth/stages $(RELEASE_2_2_RTL_DIR)/proof

# one gate changed in a copy of release 2.2's netlist must end as a difference (exit 1)
equivalence-release-2.2-mutant: $(RELEASE_2_2_RTL_NETLIST)
	status=0; TOP=iboc_chip tools/equivalence_release.sh $< $(RELEASE_2_2_RTL_DIR)/synth/stages $(RELEASE_2_2_RTL_DIR)/mutant mutate \
	  || status=$$?; test $$status -eq 1
