source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/edit/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $signal_layers

# only the touched nets lack wires; the router loads the others as they are, and may push some aside
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit [expr {round($detail_route_hours * 3600)}] \
  -verbose 1
set violations [router_violations $::env(STAGE_DIR)/route_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "antenna violations: $antennas"
if {$violations != 0 || $antennas != 0} {
  write_db $::env(STAGE_DIR)/${top}_unclean.odb
  write_def $::env(STAGE_DIR)/${top}_unclean.def
  error "the ECO's routing leaves $violations violations and $antennas antenna violations"
}
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
