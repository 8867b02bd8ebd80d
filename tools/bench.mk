# The top-level testbench in the simulator, each run of the design description's list, three at a
# time; a run passes only with exit status 0 and its own BENCH PASS line. Sign-off runs the same bench
# in Verilator. BENCH_DESIGN names the description (design_single.json for the derivative), whose bench
# defines are passed on. BENCH_SIM_OPTIONS adds options, for example -nospecify, or a random two-state
# start with --two-state=random:5 --two-state-module iboc_chip. Results in build/bench_sim, or in
# build/bench_sim_single for the derivative.

BENCH_DESIGN ?= design.json
BENCH_SIM_DIR ?= build/bench_sim
BENCH_SIM_JOBS ?= 3
BENCH_SIM_OPTIONS ?=
# the memories are the testbench's own models, as in sign-off's configuration
BENCH_MODELS := tb/sram_models.sv \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: bench-sim bench-sim-single

# a run's log is named after its plusargs, as sign-off names the run
bench-sim:
	mkdir -p $(BENCH_SIM_DIR)
	python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print('\n'.join(d['files'] + d['bench']['files']))" \
	  > $(BENCH_SIM_DIR)/files.f
	python3 -c "import json; print('\n'.join('-D ' + n for n in json.load(open('$(BENCH_DESIGN)'))['bench'].get('defines', [])))" \
	  >> $(BENCH_SIM_DIR)/files.f
	for model in $(BENCH_MODELS); do echo "-v $$model"; done >> $(BENCH_SIM_DIR)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" \
	  | xargs -P $(BENCH_SIM_JOBS) -I{} sh -c 'name=$$(echo "{}" | sed "s/^+//; s/ +/,/g" | cut -c1-60); \
	      poppy sim -f $(BENCH_SIM_DIR)/files.f --top iboc_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 \
	      $(BENCH_SIM_OPTIONS) {} +period_ns=9.598 > "$(BENCH_SIM_DIR)/$$name.log" 2>&1 \
	      && grep -q "^BENCH PASS" "$(BENCH_SIM_DIR)/$$name.log" && echo "bench $$name: PASS" \
	      || { echo "bench $$name: FAIL, see $(BENCH_SIM_DIR)/$$name.log"; exit 255; }'

bench-sim-single:
	$(MAKE) bench-sim BENCH_DESIGN=design_single.json BENCH_SIM_DIR=$(BENCH_SIM_DIR)_single
