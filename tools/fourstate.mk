# four-state run of the layout's netlist from X, with the kit's cell models and no timing

FOURSTATE_NETLIST ?= $(CHECK_NETLIST)
FOURSTATE_DIR ?= $(CHECKS_DIR)/$(CHECK_STAGE)/fourstate
FOURSTATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach s,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(s)_c2_bm_bist.v)

.PHONY: fourstate

# the memories' models take their plain behavioural view under FUNCTIONAL
fourstate: $(FOURSTATE_NETLIST) tests/gates/reset_tb.sv scripts/cell_models.py
	mkdir -p $(FOURSTATE_DIR)
	python3 scripts/cell_models.py $(FOURSTATE_NETLIST) -o $(FOURSTATE_DIR)/stubs.v --verilog $(FOURSTATE_MODELS) \
	  --lef $(CHECK_LEFS)
	printf '%s\n' -nospecify +define+FUNCTIONAL $(if $(filter iboc_single,$(TOP)),+define+IBOC_SINGLE) $(addprefix -v ,$(FOURSTATE_MODELS)) $(FOURSTATE_DIR)/stubs.v \
	  $(FOURSTATE_NETLIST) tests/gates/reset_tb.sv > $(FOURSTATE_DIR)/files.f
	poppy sim -f $(FOURSTATE_DIR)/files.f --top reset_tb --seed 1 --threads $(CHECK_THREADS) \
	  > $(FOURSTATE_DIR)/sim.log 2>&1; status=$$?; grep '^FOURSTATE\|ERROR' $(FOURSTATE_DIR)/sim.log; \
	  grep -q '^FOURSTATE control outputs unknown after reset: 0$$' $(FOURSTATE_DIR)/sim.log && [ $$status -eq 0 ] \
	  && echo "four-state: PASS" || (echo "four-state: FAIL (see $(FOURSTATE_DIR)/sim.log)"; exit 1)
