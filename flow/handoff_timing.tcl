source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
if {![llength $::env(HANDOFF_LIBS)]} {
  error "no Liberty views given"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# functional constraints behind the tree; the copy has no driving cell, which the model would
# otherwise count into every input arc
set ::env(TIMING_MODE) func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# delays and the timing model of this corner alone
write_sdf -digits 4 $out/${top}_$corner.sdf
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# worst slack of the views, beside sign-off's, and the worst end of each path group
set file [open $::env(HANDOFF_REPORT) w]
puts $file [format "setup_ns %.3f" [worst_slack -max]]
puts $file [format "hold_ns %.3f" [worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 3 -format end > $out/work/setup_end_$corner.txt
report_checks -path_delay min -group_path_count 3 -format end > $out/work/hold_end_$corner.txt
