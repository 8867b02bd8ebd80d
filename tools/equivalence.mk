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
