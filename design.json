{
 "top": "iboc_chip",
 "files": [
  "rtl/twiddle_constants_pkg.sv",
  "rtl/channel_est.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/deviation_meter.sv",
  "rtl/fft_engine.sv",
  "rtl/front_end.sv",
  "rtl/host_tracker.sv",
  "rtl/iboc_chip.sv",
  "rtl/iboc_core.sv",
  "rtl/iboc_single.sv",
  "rtl/mbist.sv",
  "rtl/postproc.sv",
  "rtl/reset_mux.sv",
  "rtl/reset_sync.sv",
  "rtl/sequencer.sv",
  "rtl/softbit_port.sv",
  "rtl/spi_regs.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_sp.sv",
  "rtl/sync_2ff.sv",
  "rtl/tuner_rx.sv",
  "rtl/twiddle_gen.sv",
  "rtl/weighting.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.598,
   "target_ns": 9.598
  },
  {
   "port": "tuner_bclk",
   "period_ns": 83.96,
   "target_ns": 83.96
  },
  {
   "port": "spi_sclk",
   "period_ns": 50,
   "target_ns": 50
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "iboc_tb",
  "files": [
   "tb/iboc_tb_pkg.sv",
   "tb/tuner_source.sv",
   "tb/spi_master.sv",
   "tb/softbit_monitor.sv",
   "tb/iboc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=reset_core,reset_pipe",
   "+test=reset_tuner,reset_boundary",
   "+test=reset_chip",
   "+test=spi",
   "+test=modes",
   "+test=offset,window_short",
   "+test=erasure,clipped",
   "+test=mbist",
   "+test=sign,deviation,stereo",
   "+test=pairing,pairing_lead,pairing_cut_b,pairing_cut_a",
   "+test=memory_fault +stuck=cap_a1,xf2,state_b_up,softbit_buf +transition=cap_b0,twiddle,state_a_lo,softbit_buf"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/receiver.py",
 "macros": [
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/iboc_chip.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
