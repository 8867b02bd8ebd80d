source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/eco/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set block [ord::get_db_block]

# plain fill cells in the rows; decap placed this late breaks the Metal1 spacing rule
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set violations [router_violations $::env(STAGE_DIR)/final_check.rpt]
if {$violations != 0} {
  error "the filled layout has $violations router violations"
}

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
file copy -force $::env(BUILD_DIR)/eco/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

# die side for the seal ring
set die [$block getDieArea]
set file [open $::env(STAGE_DIR)/die_um.txt w]
puts $file [format %.3f [expr {[$die dx] / double([$block getDefUnits])}]]
close $file

# extracted timing and parasitics of the final layout
write_corner_spefs $::env(STAGE_DIR)/$top {slow typ fast}
read_corner_spefs $::env(STAGE_DIR)/$top $layout_corners
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $::env(STAGE_DIR)/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::env(STAGE_DIR)/hold_end.txt
write_timing
report_design_area
