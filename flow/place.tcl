source flow/settings.tcl
source flow/load.tcl
read_db $::env(BUILD_DIR)/global_place/$top.odb
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers

# electrical repair on placed wires, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# placed timing at the slow corner with on-chip variation
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $::env(STAGE_DIR)/setup_end.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $::env(STAGE_DIR)/setup_paths.txt
set wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set file [open $::env(STAGE_DIR)/timing.txt w]
puts $file [format "worst_slack_ns %.3f\nwns_ns %.3f\ntns_ns %.3f" $wns [expr {min(0.0, $wns)}] $tns]
close $file
report_design_area

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
file copy -force $::env(BUILD_DIR)/global_place/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
