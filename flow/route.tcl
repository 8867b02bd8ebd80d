source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/decap_spares/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $signal_layers

# capacity kept back on the crowded lower layers, so that detailed routing finds room near the pins
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# a global route that ends with overflow stops the stage here
proc route_globally {name} {
  if {[catch {global_route -congestion_report_file $::env(STAGE_DIR)/${name}_congestion.rpt -verbose} message]} {
    puts $message
    error "global route ($name) ends with overflow, see ${name}_congestion.rpt"
  }
}
route_globally first
estimate_parasitics -global_routing
report_clock_skew
write_timing
file rename -force $::env(STAGE_DIR)/timing.txt $::env(STAGE_DIR)/global_route_timing.txt

# repair on the global routes' wires, then route again around the changed cells
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
route_globally second
estimate_parasitics -global_routing
write_timing
file rename -force $::env(STAGE_DIR)/timing.txt $::env(STAGE_DIR)/repaired_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $::env(STAGE_DIR)/global_setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::env(STAGE_DIR)/global_hold_end.txt

# antennas: diodes where the global routes break the ratio, bridges are left to detailed routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $::env(STAGE_DIR)/antenna_global.rpt

# detailed routing, stopped at a time limit so that a run that does not converge ends
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit [expr {round($detail_route_hours * 3600)}] \
  -verbose 1
set violations [router_violations $::env(STAGE_DIR)/route_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "antenna violations: $antennas"

# the checkpoint is written only for a clean route; otherwise the stage leaves its result for inspection
if {$violations != 0 || $antennas != 0} {
  write_db $::env(STAGE_DIR)/${top}_unclean.odb
  write_def $::env(STAGE_DIR)/${top}_unclean.def
  error "detailed routing leaves $violations violations and $antennas antenna violations"
}
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/decap_spares/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

# routed timing on extracted wires, after the checkpoint, since extraction drops the router's patches
write_corner_spefs $::env(STAGE_DIR)/$top $layout_corners
read_corner_spefs $::env(STAGE_DIR)/$top $layout_corners
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $::env(STAGE_DIR)/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::env(STAGE_DIR)/hold_end.txt
write_timing
