source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/edit/$top.odb
set ::clock_tree_built 1
source $::env(ECO_PLAN)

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
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
  }
}

# the edited nets have no wire yet, so every net is estimated from placement with the fitted layer values
source $::env(RC_TCL)
estimate_parasitics -placement

# setup at the slow corner and hold at the fast one through every net of the edit, before routing,
# since no cell may be added afterwards to mend a short path
proc path_slack {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format end
  set text [sta::redirect_string_end]
  set slacks [lmap match [regexp -all -inline {[-]?[0-9]+\.[0-9]+\s*\((?:MET|VIOLATED)\)} $text] {
    lindex [regexp -inline {[-]?[0-9]+\.[0-9]+} $match] 0
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}
set failed {}
set file [open $::env(STAGE_DIR)/timing_check.txt.new w]
puts $file "net mode setup_slow_ns hold_fast_ns"
foreach name $eco_nets {
  set net [get_nets $name]
  foreach mode $eco_modes {
    set setup [path_slack -path_delay max -scenes ${mode}_slow -through $net -digits 3]
    set hold [path_slack -path_delay min -scenes ${mode}_fast -through $net -digits 3]
    puts $file "$name $mode $setup $hold"
    if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
      lappend failed "$name $mode setup $setup hold $hold"
    }
    if {$name in $eco_markers} {
      report_checks -path_delay min -scenes ${mode}_fast -through $net -digits 3 >> $::env(STAGE_DIR)/timing_check_hold.rpt
    }
  }
}
close $file
set handle [open $::env(STAGE_DIR)/timing_check.txt.new]
puts [read $handle]
close $handle
if {[llength $failed]} {
  error "paths through the edit miss before routing: [join $failed {; }]"
}
file rename -force $::env(STAGE_DIR)/timing_check.txt.new $::env(STAGE_DIR)/timing_check.txt
