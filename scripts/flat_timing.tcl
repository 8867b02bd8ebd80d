source [file join [file dirname [info script]] timing_session.tcl]

set file [open $::env(CHECK_OUT) w]
foreach {check kind} {max setup min hold} {
  puts $file [format "%s %.4f %.4f" $kind [worst_slack -$check] [total_negative_slack -$check]]
}
puts $file "clocks $::env(CHECK_CLOCKS)"
puts $file "parasitics $parasitics"
close $file
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
