source [file join [file dirname [info script]] timing_session.tcl]

# the worst path of a report, read from the timer's own text
proc path_fields {text what} {
  # rst_n and bist_en are bounded by set_max_delay and have no clock edge
  if {[regexp {Path Group: path delay} $text] && [regexp {([-0-9.]+)\s+slack} $text - slack]} {
    return [list bound $slack]
  }
  set edges [regexp -all -inline {[-0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $text]
  set times [regexp -all -inline {\n\s+([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 6 || [llength $times] != 4 || ![regexp {([-0-9.]+)\s+slack} $text - slack]} {
    error "unread path $what: $text"
  }
  set kind [expr {[regexp {Path Type: max} $text] ? "setup" : "hold"}]
  regexp {\((recovery|removal) check against} $text - kind
  set external -
  regexp {\n\s+([-0-9.]+)\s+[-0-9.]+ [v^ ]*\s*(?:input|output) external delay} $text - external
  set uncertainty 0.0
  regexp {\n\s+([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text - uncertainty
  lassign $edges - launch_clock launch_edge - capture_clock capture_edge
  lassign $times - launch_time - capture_time
  return [list $kind $slack $launch_clock $launch_edge $launch_time $capture_clock $capture_edge $capture_time \
    $external $uncertainty]
}

proc checks_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full -digits 4
  return [sta::redirect_string_end]
}

# the worst path through a port
proc port_path {port check} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set text [checks_text -path_delay $check $side [get_ports $port]]
  if {[regexp {No paths found} $text]} {
    return [list $direction none]
  }
  return [list $direction {*}[path_fields $text "through $port ($check)"]]
}

# the worst path into one register, with its endpoint pin and the registers that it passes through
proc register_path {registers what args} {
  set text [checks_text {*}$args]
  if {[regexp {No paths found} $text]} {
    return none
  }
  set fields [path_fields $text $what]
  set data [string range $text 0 [string first "data arrival time" $text]]
  set pins [regexp -all -inline {[v^] (\S+) \(\S+\)} $data]
  if {[llength $pins] < 2} {
    error "unread path $what: $text"
  }
  set endpoint [lindex $pins end]
  set endpoint_cell [file dirname $endpoint]
  set through {}
  foreach {- pin} [lrange $pins 0 end-2] {
    set cell [file dirname $pin]
    if {$cell ne $endpoint_cell && [dict exists $registers $cell] && $cell ni $through} {
      lappend through $cell
    }
  }
  return [join [list {*}$fields $endpoint [expr {$through eq "" ? "-" : [join $through ,]}]] " "]
}

# registers of one instance by their RTL names, each name's bits in a list
proc named_registers {registers instance names} {
  set pattern [format {[./]%s[./](%s)(\\?\[[0-9]+\\?\])?(\$.*)?$} $instance [join $names |]]
  set found [dict create]
  foreach name $names {
    dict set found $name {}
  }
  foreach cell [get_cells -quiet *$instance*] {
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name] && [regexp $pattern $cell_name - name]} {
      dict lappend found $name $cell
    }
  }
  return $found
}

set file [open $::env(CHECK_OUT) w]

if {[info exists ::env(PORT_TIMING_PART)] && $::env(PORT_TIMING_PART) eq "frame_clear"} {
  # spi_cs_n clears the spi frame flops, directly or through the frame-end synchronizer, and the
  # timer follows a path through a clear arc only when told to; these sessions time nothing else
  set sta_preset_clear_arcs_enabled 1

  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set groups [dict create \
    holding [named_registers $registers u_spi_slave {wr_toggle wr_addr wr_data rd_toggle rd_addr}] \
    frame [named_registers $registers u_spi_slave {bit_count frame_done shift read_frame frame_addr}] \
    synchronizer [named_registers $registers u_frame_end_sync {stage1 rst_sync_n}]]
  set missing 0
  dict for {group found} $groups {
    dict for {name cells} $found {
      puts $file "found $group $name [llength $cells]"
      if {$group ne "synchronizer" && $cells eq ""} {
        set missing 1
      }
    }
  }
  set holding [concat {*}[dict values [dict get $groups holding]]]
  set frame [concat {*}[dict values [dict get $groups frame]]]
  set synchronizer [concat {*}[dict values [dict get $groups synchronizer]]]

  # in test mode the frame-end mux takes spi_cs_n itself, past the synchronizer
  set route direct
  if {$synchronizer ne "" && $::env(CHECK_MODE) ne "shift"} {
    set route synchronizer
  }
  if {!$missing} {
    puts $file "route $route"
    set cs_n [get_ports spi_cs_n]

    # each input pin on its own, so that the functional input and the scan input both show
    foreach cell $holding {
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set name [get_full_name $pin]
        puts $file "hold $name [register_path $registers "from spi_cs_n to $name" -path_delay min -from $cs_n -to $pin]"
      }
    }

    # release at a frame's start
    set through {}
    if {$route eq "synchronizer"} {
      set through [list -through [get_pins -of_objects $synchronizer -filter "direction==output"]]
    }
    foreach cell $frame {
      set name [get_full_name $cell]
      foreach {check delay} {recovery max removal min} {
        puts $file "$check $name [register_path $registers "from spi_cs_n to $name ($check)" -path_delay $delay \
          -path_group asynchronous -from $cs_n {*}$through -to $cell]"
      }
    }

    # where spi_cs_n reaches no holding flop, the synchronizer's clocked output must reach every one
    # through the frame flops' clears
    if {$route eq "synchronizer"} {
      set frame_outputs [get_pins -of_objects $frame -filter "direction==output"]
      foreach cell $holding {
        set name [get_full_name $cell]
        puts $file "crossing $name [register_path $registers "from the synchronizer to $name" -path_delay max \
          -from $synchronizer -through $frame_outputs -to $cell]"
      }
    }
  }
} else {
  foreach port [lsort [lmap pin [get_ports *] {get_full_name $pin}]] {
    foreach check {max min} {
      puts $file [join [list $port $check {*}[port_path $port $check]] " "]
    }
  }
}
close $file
