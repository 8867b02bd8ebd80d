source [file join [file dirname [info script]] timing_session.tcl]

# registers that end paths from input ports and start paths to output ports
set registers {}
set ends {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set clock [get_property $path endpoint_clock]
  # a port without a budget (rst_n) starts paths with no clock, and so does a bound by set_max_delay alone
  if {[$pin is_top_level_port] || $clock eq "NULL" || [get_property $path startpoint_clock] eq "NULL"} continue
  dict set registers [get_full_name [$pin instance]] [list [get_name $clock] input]
  dict lappend ends [get_full_name [$pin instance]] $pin
}
set starts [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100]
foreach path $starts {
  set pin [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  if {[$pin is_top_level_port] || $clock eq "NULL" || [get_property $path endpoint_clock] eq "NULL"} continue
  dict set registers [get_full_name [$pin instance]] [list [get_name $clock] output]
}

set file [open $::env(CHECK_OUT) w]
puts $file "clocks $::env(CHECK_CLOCKS)"
puts $file "parasitics $parasitics"
foreach period [lsort -unique [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}]] {
  puts $file "period [lindex $period 0] [lindex $period 1]"
}
dict for {name info} $registers {
  lassign $info clock side
  set cell [get_cells $name]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} {
    error "register $name has [llength $clock_pin] clock pins"
  }
  set macro [string match RM_* [get_property $cell ref_name]]
  set arrivals [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]

  # a clock gate's enable is held by its own setup and hold check against the gate's clock
  if {[regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]]} {
    foreach pin [lsort -unique [dict get $ends $name]] {
      puts $file [format "gate %s %s %.4f %.4f %s %s %s" $name $clock {*}$arrivals [get_property $pin lib_pin_name] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    continue
  }
  puts $file [format "register %s %s %s %d %.4f %.4f" $name $clock $side $macro {*}$arrivals]
}
close $file
puts "port registers: [dict size $registers]"
