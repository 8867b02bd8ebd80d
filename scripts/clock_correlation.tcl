source [file join [file dirname [info script]] timing_session.tcl]

set file [open $::env(CHECK_OUT) w]
puts $file "parasitics $parasitics"

# clock sinks: registers, latches and memories, and the clock gates, which all_registers leaves out
set sinks [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"] {
  set sinks [concat $sinks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
}
set count 0
foreach pin $sinks {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {![llength $clocks]} continue
  # a latch with an active-low enable opens on the falling edge at its pin
  set edge [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq ""} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $file [format "sink %s %s %s %s %.5f %.5f" [get_full_name $pin] $master [join $clocks ,] $edge $late $early]
  incr count
}
if {!$count} {
  error "no clock arrival read at any sink"
}

# worst slack at every endpoint, late and early
foreach {check kind} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    puts $file [format "%s %s %.5f" $kind [get_full_name $pin] [get_property $path slack]]
  }
}
close $file
puts "clock sinks: $count"
