source [file join [file dirname [info script]] timing_session.tcl]

set file [open $::env(CHECK_OUT) w]
foreach {check kind} {max setup min hold} {
  puts $file [format "%s %.4f %.4f" $kind [worst_slack -$check] [total_negative_slack -$check]]
}

# endpoints of the worst paths, so that the two views can be compared endpoint by endpoint
foreach {check kind} {max setup min hold} {
  foreach path_end [sta::find_timing_paths -path_delay $check -group_path_count 50 -endpoint_path_count 1] {
    puts $file [format "end %s %s %.4f" $kind [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  }
}

# every stage of the worst path, with its delay and the load that it drives
foreach {check kind} {max setup min hold} {
  set worst [lindex [sta::find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$worst pin]]
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  sta::redirect_string_begin
  report_checks -path_delay $check -to $target -format full -fields {cap} -digits 4
  set text [sta::redirect_string_end]
  puts $text
  set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  set pessimism 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text - pessimism
  # a path to an output port has the port's external delay in place of a library time
  set library 0.0
  regexp {([-0-9.]+)\s+[-0-9.]+\s+(?:library \w+ time|output external delay)} $text - library
  if {[llength $latencies] != 4 || ![regexp {([-0-9.]+)\s+slack} $text - slack]} {
    error "unread worst $kind path: $text"
  }
  puts $file [format "path %s %s %s %s %s %s %s" $kind $endpoint [lindex $latencies 1] [lindex $latencies 3] \
    $pessimism $library $slack]
  set launched 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {[regexp {^\s+([0-9.]+)?\s+([-0-9.]+)\s+([-0-9.]+) [v^] (\S+) \((\S+)\)} $line - load delay - pin cell]} {
      puts $file [format "stage %s %s %s %s %s" $kind $pin $cell $delay [expr {$load eq "" ? "-" : $load}]]
      set launched 1
    }
  }
  if {!$launched} {
    error "no stages read from the worst $kind path"
  }
}
close $file
