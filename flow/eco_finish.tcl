source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/route/$top.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
source $::env(ECO_PLAN)

check_placement -verbose
set violations [router_violations $::env(STAGE_DIR)/final_check.rpt]
puts "router violations: $violations"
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

# each mode's constraints, from the one SDC with its mode variable
set libraries(slow) [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
set libraries(fast) [concat $::env(STDCELL_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)]
foreach mode $eco_modes {
  set ::env(TIMING_MODE) $mode
  sta::redirect_string_begin
  read_sdc -mode $mode $::env(SDC_FILE)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints of mode $mode name objects that do not exist"
  }
}
source $::env(RC_TCL)

# every scene is given the extraction by name, or it is timed without wires
write_corner_spefs $::env(STAGE_DIR)/$top {slow typ fast}
foreach corner {slow fast} {
  read_spef -name final_$corner $::env(STAGE_DIR)/${top}_$corner.spef
  foreach mode $eco_modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef final_$corner
  }
}

# setup at the slow corner and hold at the fast one, through every net of the plan, the tapped and
# rerouted ones too
proc path_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end
  set text [sta::redirect_string_end]
  set slacks [lmap match [regexp -all -inline {[-]?[0-9]+\.[0-9]+\s*\((?:MET|VIOLATED)\)} $text] {
    lindex [regexp -inline {[-]?[0-9]+\.[0-9]+} $match] 0
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}
proc report_through {file title args} {
  set handle [open $file a]
  puts $handle "# $title"
  close $handle
  report_checks {*}$args -fields {slew cap fanout} -digits 3 >> $file
}
file delete $::env(STAGE_DIR)/eco_setup.txt $::env(STAGE_DIR)/eco_hold.txt
set slack_file [open $::env(STAGE_DIR)/eco_slack.txt w]
puts $slack_file "net mode setup_slow_ns hold_fast_ns"
set missed {}
foreach marker $eco_nets {
  set net [get_nets $marker]
  foreach mode $eco_modes {
    report_through $::env(STAGE_DIR)/eco_setup.txt "$marker, $mode" -path_delay max -scenes ${mode}_slow -through $net
    report_through $::env(STAGE_DIR)/eco_hold.txt "$marker, $mode" -path_delay min -scenes ${mode}_fast -through $net
    set setup [path_slack -path_delay max -scenes ${mode}_slow -through $net -digits 3]
    set hold [path_slack -path_delay min -scenes ${mode}_fast -through $net -digits 3]
    puts $slack_file "$marker $mode $setup $hold"
    puts "eco path: $marker $mode setup $setup hold $hold"
    if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
      lappend missed "$marker $mode"
    }
  }
}
close $slack_file
if {[llength $missed]} {
  error "paths through the plan's nets miss: [join $missed {; }]"
}

# the worst endpoints of each mode, and each scene's worst slack
foreach mode $eco_modes {
  report_checks -path_delay max -group_path_count 5 -format end -scenes ${mode}_slow \
    > $::env(STAGE_DIR)/setup_end_$mode.txt
  report_checks -path_delay min -group_path_count 5 -format end -scenes ${mode}_fast \
    > $::env(STAGE_DIR)/hold_end_$mode.txt
}
set file [open $::env(STAGE_DIR)/timing.txt w]
foreach mode $eco_modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    puts $file [format "%s setup_ns %.3f hold_ns %.3f" $scene [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
}
close $file
set handle [open $::env(STAGE_DIR)/timing.txt]
puts [read $handle]
close $handle
