source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/route/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
source $::env(ECO_CHANGE)
set block [ord::get_db_block]

check_placement -verbose
set violations [router_violations $::env(STAGE_DIR)/final_check.rpt]
if {$violations != 0} {
  error "the ECO layout has $violations router violations"
}

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
file copy -force $::env(BUILD_DIR)/start/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

set die [$block getDieArea]
set file [open $::env(STAGE_DIR)/die_um.txt w]
puts $file [format %.3f [expr {[$die dx] / double([$block getDefUnits])}]]
close $file

# extracted timing, with the changed path at both corners
write_corner_spefs $::env(STAGE_DIR)/$top {slow typ fast}
read_corner_spefs $::env(STAGE_DIR)/$top $layout_corners
report_checks -path_delay max -corner slow -through [get_nets $eco_net] -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/eco_setup.txt
report_checks -path_delay min -corner fast -through [get_nets $eco_net] -fields {slew cap fanout} \
  > $::env(STAGE_DIR)/eco_hold.txt
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $::env(STAGE_DIR)/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::env(STAGE_DIR)/hold_end.txt
write_timing
