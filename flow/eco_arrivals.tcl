source flow/settings.tcl
source flow/backend_settings.tcl
set layout_corners {slow}
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/start/$top.odb
set ::clock_tree_built 1
set ::env(TIMING_MODE) func
read_constraints $::env(SDC_FILE)
read_spef -corner slow $::env(ECO_START_SPEF)

# worst arrival at each tap of the planner, and the required time at the register it feeds, on the
# start layout at the slow corner in func
set handle [open $::env(ECO_TAPS)]
set taps [split [string trim [read $handle]] \n]
close $handle
set file [open $::env(STAGE_DIR)/arrivals.txt w]
foreach line $taps {
  lassign $line name pin_name
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    error "the start layout has no pin $pin_name"
  }
  if {$name eq "event"} {
    set ends [find_timing_paths -to $pin -path_delay max]
  } else {
    set ends [find_timing_paths -through $pin -path_delay max]
  }
  if {![llength $ends]} {
    error "no timed path through $pin_name"
  }
  set path [lindex $ends 0]
  set found 0
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      if {$name eq "event"} {
        puts $file [format "required %s %.3f" $pin_name [get_property $point required]]
      } else {
        puts $file [format "arrival %s %.3f" $pin_name [get_property $point arrival]]
      }
      set found 1
    }
  }
  if {!$found} {
    error "the worst path through $pin_name does not list it"
  }
}
close $file
set handle [open $::env(STAGE_DIR)/arrivals.txt]
puts [read $handle]
close $handle
