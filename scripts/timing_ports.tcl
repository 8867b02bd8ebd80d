source [file join [file dirname [info script]] timing_session.tcl]

# the worst path through a port, read from the timer's own report
proc port_path {port check} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks -path_delay $check $side [get_ports $port] -format full -digits 4
  set text [sta::redirect_string_end]
  if {[regexp {No paths found} $text]} {
    return [list $direction none]
  }
  # rst_n and bist_en are bounded by set_max_delay and have no clock edge
  if {[regexp {Path Group: path delay} $text] && [regexp {([-0-9.]+)\s+slack} $text - slack]} {
    return [list $direction bound $slack]
  }
  set edges [regexp -all -inline {[-0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $text]
  set times [regexp -all -inline {\n\s+([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 6 || [llength $times] != 4 || ![regexp {([-0-9.]+)\s+slack} $text - slack]} {
    error "unread path through $port ($check): $text"
  }
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  regexp {\((recovery|removal) check against} $text - kind
  set external -
  regexp {\n\s+([-0-9.]+)\s+[-0-9.]+ [v^ ]*\s*(?:input|output) external delay} $text - external
  set uncertainty 0.0
  regexp {\n\s+([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text - uncertainty
  lassign $edges - launch_clock launch_edge - capture_clock capture_edge
  lassign $times - launch_time - capture_time
  return [list $direction $kind $slack $launch_clock $launch_edge $launch_time $capture_clock $capture_edge \
    $capture_time $external $uncertainty]
}

set file [open $::env(CHECK_OUT) w]
foreach port [lsort [lmap pin [get_ports *] {get_full_name $pin}]] {
  foreach check {max min} {
    puts $file [join [list $port $check {*}[port_path $port $check]] " "]
  }
}
close $file
