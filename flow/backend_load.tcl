read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

# setup at the slow corner, hold at the fast one, both in one session; a stage may add the typical one
if {![info exists layout_corners]} {
  set layout_corners {slow fast}
}
define_corners {*}$layout_corners
foreach corner $layout_corners {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(STDCELL_LIB_$suffix)
  read_liberty -corner $corner $::env(IO_LIB_$suffix)
  foreach lib $::env(SRAM_LIBS_$suffix) {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $threads

# constraints must match what they name
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints in $file name objects that do not exist"
  }
}

# worst slack of register to register paths alone, which port budgets leave out
proc register_slack {check corner} {
  sta::redirect_string_begin
  report_checks -path_delay $check -corner $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format slack_only
  set text [sta::redirect_string_end]
  set slacks [regexp -all -inline {[-]?[0-9]+\.[0-9]+} $text]
  if {![llength $slacks]} {
    error "no register to register slack in: $text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# worst slack and TNS of each corner, and of register paths alone, into STAGE_DIR/timing.txt
proc write_timing {} {
  set file [open $::env(STAGE_DIR)/timing.txt w]
  foreach corner {slow fast} {
    foreach {check kind} {max setup min hold} {
      puts $file [format "%s_%s_ns %.3f" $corner $kind [worst_slack -$check -corner $corner]]
      puts $file [format "%s_%s_tns_ns %.3f" $corner $kind [total_negative_slack -$check -corner $corner]]
    }
  }
  puts $file [format "register_setup_ns %.3f" [register_slack max slow]]
  puts $file [format "register_hold_ns %.3f" [register_slack min fast]]
  close $file
  set handle [open $::env(STAGE_DIR)/timing.txt]
  puts [read $handle]
  close $handle
}

# violations of the routed layout by the router's own checker; a count that can't be read fails
proc router_violations {report} {
  sta::redirect_string_begin
  detailed_route -check_only -output_drc $report
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
  if {![llength $counts]} {
    error "the router's check printed no count"
  }
  return [lindex $counts end]
}

# options of the hold repair, which the router's hooks may add to
set hold_repair_options {}

# resistance of every routing and cut layer as the technology LEF gives it
proc technology_resistance {} {
  set handle [open $::env(TECH_LEF)]
  set values {}
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)} $line -> - ohms]} {
      dict set values $layer $ohms
    }
  }
  close $handle
  if {![dict exists $values Metal2] || ![dict exists $values Via1]} {
    error "no layer resistance read from $::env(TECH_LEF)"
  }
  return $values
}

# extraction of the routed layout. The estimates' set_layer_rc rewrites the cut layers' resistance in
# the database, where the extraction reads it (wires take theirs from the rules file), which left the
# vias with a tenth of sign-off's resistance; the technology's own values stand for the extraction and
# the estimates' come back after it.
set extraction_options {}
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set estimates {}
  dict for {name ohms} [technology_resistance] {
    set layer [$tech findLayer $name]
    dict set estimates $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::extraction_options
  dict for {name ohms} $estimates {
    [$tech findLayer $name] setResistance $ohms
  }
}

# one extraction, written as it is and once for each corner with its capacitance scaled. A net with no
# routed wire (a pad's pin abutting its bond pad) is left out of the corner files, because the
# extraction gives it the pin shapes' capacitance (1.6 pF on the clk pad) where sign-off's extraction
# has no such net and times the pins alone.
proc write_corner_spefs {base corners} {
  extract_routed
  write_spef $base.spef
  set handle [open $base.spef]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\*C_UNIT 1 PF} [string range $text 0 4095] unit]} {
    error "$base.spef has no '*C_UNIT 1 PF' in its header"
  }
  set wireless {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set wireless [$net getName] 1
    }
  }
  set map_start [string first "*NAME_MAP" $text]
  set map_end [string first "*D_NET" $text $map_start]
  set dropped 0
  foreach line [split [string range $text $map_start $map_end] "\n"] {
    if {[llength $line] != 2 || ![dict exists $wireless [lindex $line 1]]} continue
    set start [string first "\n*D_NET [lindex $line 0] " $text $map_end]
    if {$start < 0} continue
    set end [string first "\n*END\n" $text $start]
    set text [string replace $text $start [expr {$end + 5}]]
    incr dropped
  }
  if {![regexp -indices {\*C_UNIT 1 PF} [string range $text 0 4095] unit]} {
    error "$base.spef lost its header"
  }
  puts "parasitics: [dict size $wireless] nets without wire, $dropped of them left out of the corner files"
  foreach corner $corners {
    set handle [open ${base}_$corner.spef w]
    puts -nonewline $handle [string replace $text {*}$unit "*C_UNIT [dict get $::extraction_cap_scale $corner] PF"]
    close $handle
  }
}

# the corner files of write_corner_spefs, each read for its own corner
proc read_corner_spefs {base corners} {
  foreach corner $corners {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# net behind the input pad of a port
proc input_pad_net {port} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^pad_\[a-z\]+_\[0-9\]+_${port}$" [$inst getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "no input pad for $port"
}

# nets of a clock tree whose buffer drives registers, behind clock gates too; a net that feeds a gate
# is no leaf, since it comes well ahead of the registers behind the gate. With flops_only, the search
# stays in front of the gates, and a net that also drives a latch or a memory is no leaf either.
proc tree_leaves {root {flops_only 0}} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    set gates 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        lappend pending [output_of $inst]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        incr gates
        if {!$flops_only} {
          lappend pending [output_of $inst]
        }
      } elseif {$master in $::scan_flops} {
        incr flops
      } else {
        incr others
      }
    }
    set leaf [expr {$flops_only ? $flops > 0 && !$others : $flops + $others > 0}]
    if {$leaf && !$gates && [string match "sg13g2_buf_*" [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# connect a pin to the nearest leaf of a clock tree with fewer loads than the limit
proc hang_on_leaf {iterm leaves limit} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    if {[load_count $net] >= $limit} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clock tree has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
}

# nets and cells of the clock network, from each clock pad through test clock muxes, buffers,
# inverters, delay cells and clock gates to the clock pins of registers, latches and memories
proc clock_network {} {
  set nets {}
  set cells {}
  set pending [lmap clock {clk tuner_bclk spi_sclk} {input_pad_net $clock}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp|mux2)_} $master]} {
        lappend pending [output_of $inst]
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [list [dict values $nets] [dict values $cells]]
}
