name,figure,value
iboc_chip,bench_bist_end_ns,4.62238e+06
iboc_chip,bench_bist_start_ns,4.52398e+06
iboc_chip,bench_busy_end_ns,6.05255e+06
iboc_chip,bench_busy_start_ns,5.81331e+06
iboc_chip,bench_symbol_cycles,24927
iboc_chip,cell_area_um2,711461
iboc_chip,core_area_um2,3.76224e+06
iboc_chip,die_area_um2,7.74509e+06
iboc_chip,excepted_endpoints,1048
iboc_chip,exceptions,20
iboc_chip,hold_slack_ns,0.148553
iboc_chip,max_delays_ns,9.598
iboc_chip,multicycles,5
iboc_chip,period_ns,9.598
iboc_chip,power_mw,64.2494
iboc_chip,setup_slack_ns,0.497304
iboc_chip,synth_cells,37388
iboc_chip,timed_endpoints,38805
iboc_chip,wire_length_um,3.46835e+06
iboc_chip-clipped,bench_bist_end_ns,4.62238e+06
iboc_chip-clipped,bench_bist_start_ns,4.52398e+06
iboc_chip-clipped,bench_busy_end_ns,6.05205e+06
iboc_chip-clipped,bench_busy_start_ns,5.81331e+06
iboc_chip-clipped,bench_symbol_cycles,24875
iboc_chip-clipped,cell_area_um2,606968
iboc_chip-clipped,core_area_um2,3.76224e+06
iboc_chip-clipped,die_area_um2,7.74509e+06
iboc_chip-clipped,excepted_endpoints,1050
iboc_chip-clipped,exceptions,20
iboc_chip-clipped,hold_slack_ns,0.141227
iboc_chip-clipped,max_delays_ns,9.598
iboc_chip-clipped,multicycles,5
iboc_chip-clipped,period_ns,9.598
iboc_chip-clipped,power_mw,70.2057
iboc_chip-clipped,setup_slack_ns,0.711672
iboc_chip-clipped,synth_cells,35538
iboc_chip-clipped,timed_endpoints,31873
iboc_chip-clipped,wire_length_um,3.16746e+06
iboc_chip-release_2_2,bench_bist_end_ns,4.62238e+06
iboc_chip-release_2_2,bench_bist_start_ns,4.52398e+06
iboc_chip-release_2_2,bench_busy_end_ns,6.05205e+06
iboc_chip-release_2_2,bench_busy_start_ns,5.81331e+06
iboc_chip-release_2_2,bench_symbol_cycles,24875
iboc_chip-release_2_2,cell_area_um2,643032
iboc_chip-release_2_2,core_area_um2,3.76224e+06
iboc_chip-release_2_2,die_area_um2,7.74509e+06
iboc_chip-release_2_2,excepted_endpoints,1048
iboc_chip-release_2_2,exceptions,20
iboc_chip-release_2_2,hold_slack_ns,0.032077
iboc_chip-release_2_2,max_delays_ns,9.598
iboc_chip-release_2_2,multicycles,5
iboc_chip-release_2_2,period_ns,9.598
iboc_chip-release_2_2,power_mw,64.281
iboc_chip-release_2_2,setup_slack_ns,0.570988
iboc_chip-release_2_2,synth_cells,35593
iboc_chip-release_2_2,timed_endpoints,32084
iboc_chip-release_2_2,wire_length_um,3.37228e+06
iboc_single,bench_bist_end_ns,3.19842e+06
iboc_single,bench_bist_start_ns,3.10002e+06
iboc_single,bench_busy_end_ns,8.8347e+06
iboc_single,bench_busy_start_ns,8.71497e+06
iboc_single,bench_symbol_cycles,12476
iboc_single,cell_area_um2,583032
iboc_single,core_area_um2,2.67753e+06
iboc_single,die_area_um2,6.1504e+06
iboc_single,excepted_endpoints,916
iboc_single,exceptions,20
iboc_single,hold_slack_ns,0.15187
iboc_single,max_delays_ns,9.598
iboc_single,multicycles,5
iboc_single,period_ns,9.598
iboc_single,power_mw,39.0765
iboc_single,setup_slack_ns,1.00299
iboc_single,synth_cells,33840
iboc_single,timed_endpoints,28752
iboc_single,wire_length_um,2.59803e+06
