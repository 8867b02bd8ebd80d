name,figure,value
iboc_chip,bench_bist_end_ns,4.62222e+06
iboc_chip,bench_bist_start_ns,4.52382e+06
iboc_chip,bench_busy_end_ns,3.15022e+06
iboc_chip,bench_busy_start_ns,2.91148e+06
iboc_chip,bench_symbol_cycles,24874
iboc_chip,cell_area_um2,609925
iboc_chip,core_area_um2,3.76224e+06
iboc_chip,die_area_um2,7.74509e+06
iboc_chip,excepted_endpoints,1044
iboc_chip,exceptions,20
iboc_chip,hold_slack_ns,0.151637
iboc_chip,max_delays_ns,9.598
iboc_chip,multicycles,5
iboc_chip,period_ns,9.598
iboc_chip,power_mw,70.0525
iboc_chip,setup_slack_ns,0.309204
iboc_chip,synth_cells,35601
iboc_chip,timed_endpoints,31862
iboc_chip,wire_length_um,3.09978e+06
