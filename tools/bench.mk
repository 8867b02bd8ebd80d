# The top-level testbench in the simulator, each run of design.json's list, four at a time; a run
# passes only with exit status 0 and its own BENCH PASS line. The kit's models keep their specify
# blocks: with -nospecify the SPI read data never reached spi_miso. (Sign-off runs the same bench in
# Verilator.) Results in build/bench_sim.

BENCH_SIM_DIR := build/bench_sim
BENCH_SIM_JOBS ?= 4
BENCH_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach s,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(s)_c2_bm_bist.v) \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: bench-sim

bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(BENCH_SIM_DIR)/files.f
	for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(BENCH_SIM_DIR)/files.f
	python3 -c "import json; print('\n'.join(a.split('=', 1)[1] for a in json.load(open('design.json'))['bench']['plusargs']))" \
	  | xargs -P $(BENCH_SIM_JOBS) -I{} sh -c 'poppy sim -f $(BENCH_SIM_DIR)/files.f --top iboc_tb --seed 1 --timescale 1ns/1ps \
	      --threads 1 +test={} +period_ns=9.598 > $(BENCH_SIM_DIR)/{}.log 2>&1 \
	      && grep -q "^BENCH PASS" $(BENCH_SIM_DIR)/{}.log && echo "bench {}: PASS" || { echo "bench {}: FAIL, see $(BENCH_SIM_DIR)/{}.log"; exit 255; }'
