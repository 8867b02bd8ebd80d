source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/route/$top.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# shift mode, in which clk reaches every register through the test clock muxes; each mode's
# constraints are read again for the macro-pin checks below
set balance_modes {func shift mbist}
foreach mode $balance_modes {
  set ::env(TIMING_MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}
set libraries(slow) [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
set libraries(fast) [concat $::env(STDCELL_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)]
source $::env(RC_TCL)

# scenes of every mode and corner on a new extraction, named after it
proc time_routed {name} {
  write_corner_spefs $::env(STAGE_DIR)/$name {slow fast}
  foreach corner {slow fast} {
    read_spef -name ${name}_$corner $::env(STAGE_DIR)/${name}_$corner.spef
    foreach mode $::balance_modes {
      define_scene ${mode}_${corner}_$name -mode $mode -liberty $::libraries($corner) -spef ${name}_$corner
    }
  }
  set ::extraction $name
}
proc scene {mode corner} {
  return ${mode}_${corner}_$::extraction
}

# data registers and latches, each with the pin that takes the clock
proc clock_sinks_of_design {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::scan_flops} {
      lappend sinks [$inst findITerm CLK]
    } elseif {$master eq $::lockup_latch} {
      lappend sinks [$inst findITerm GATE_N]
    }
  }
  return $sinks
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# the pins at which a register's clock can be delayed: its leaf, the input of the buffer that drives it,
# and its group, the clock gate or test clock mux that its tree hangs behind, or on the free tree the
# leaf again; delay cells put in by an earlier round belong to the pin behind them
proc balance_roots {iterm} {
  set net [$iterm getNet]
  set leaf ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set group [$inst findITerm CLK]
      break
    }
    if {[string match $::test_clock_muxes [$inst getName]]} {
      set group [$inst findITerm $::test_clock_pin]
      break
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {$leaf eq "" && ![string match balance_* [$inst getName]]} {
        set leaf [$inst findITerm A]
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {$leaf eq ""} {
      error "no leaf buffer in front of [[$iterm getInst] getName]"
    }
    set group $leaf
    break
  }
  if {$leaf eq ""} {
    set leaf $group
  }
  return [list $leaf $group]
}

# the delay cells that a round put in front of a pin, nearest the pin first
proc balance_cells {root} {
  set cells {}
  set net [$root getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match balance_* [$inst getName]] || [load_count $net] != 1} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a cell put in front of a pin, on the pin's net
set balance_count 0
proc insert_before {iterm master} {
  set name "balance_$::balance_count"
  incr ::balance_count
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set cell [new_cell $master $name $x $y]
  set out [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  [$cell findITerm A] connect $net
  $iterm disconnect
  $iterm connect $out
  [$cell findITerm X] connect $out
  return $cell
}

# the delay cell nearest a pin taken out again
proc remove_before {iterm} {
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  set net [[$cell findITerm A] getNet]
  set out [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
  $iterm connect $net
}

# cells that make up a delay, the longest first, each at most the delay still wanted and a
# tolerance, by their delays at the slow corner into one clock pin
proc delay_cells {wanted} {
  set cells {}
  foreach {master delay} $::balance_delays {
    while {$wanted >= $delay - $::balance_tolerance} {
      lappend cells $master
      set wanted [expr {$wanted - $delay}]
    }
  }
  return $cells
}

# wrapper registers of each memory, the flip-flops on its read data
proc wrapper_registers {} {
  set wrappers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set registers {}
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend pending [output_of [$load getInst]]
        } elseif {$master in $::scan_flops && [[$load getMTerm] getName] eq "D"} {
          lappend registers [[$load getInst] findITerm CLK]
        }
      }
    }
    dict set wrappers [$inst getName] [lsort -unique $registers]
  }
  return $wrappers
}

# the memory leaf buffer in front of a memory's clock pin, or none where the pin hangs on the tree
proc memory_leaf {memory} {
  set pin [$memory findITerm A_CLK]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match memory_clock_* [[$driver getInst] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return ""
}

# every data register's arrival in shift by its leaf, with the leaves of each group, at one corner;
# spare flip-flops take no data and are left out
proc measure {corner} {
  set_scene [scene shift $corner]
  set leaves {}
  set groups {}
  set total 0.0
  set count 0
  foreach iterm [clock_sinks_of_design] {
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    set value [arrival $iterm]
    set total [expr {$total + $value}]
    incr count
    lassign [balance_roots $iterm] leaf group
    dict lappend leaves $leaf $value
    dict set groups $group $leaf 1
  }
  set means {}
  dict for {leaf values} $leaves {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {$total / $count}] $means $groups $leaves]
}

proc spread {label corner} {
  lassign [measure $corner] mean - - leaves
  set low 1e9
  set high -1e9
  dict for {root values} $leaves {
    set low [expr {min($low, [tcl::mathfunc::min {*}$values])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
  }
  set worst [expr {max($mean - $low, $high - $mean)}]
  puts [format "balance %s %s: mean %.3f ns, from %+.3f to %+.3f, worst %.3f ns from the mean" $label $corner $mean \
    [expr {$low - $mean}] [expr {$high - $mean}] $worst]
  return $worst
}

# worst slack of paths into or out of the memories, in every mode
proc macro_slack {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set figures {}
  foreach mode $::balance_modes {
    foreach {corner check} {slow max fast min} {
      sta::redirect_string_begin
      report_checks -through $pins -scenes [scene $mode $corner] -path_delay $check -format slack_only
      set slacks [regexp -all -inline {[-]?[0-9]+\.[0-9]+} [sta::redirect_string_end]]
      if {![llength $slacks]} {
        error "no memory path timed in [scene $mode $corner]"
      }
      dict set figures ${mode}_${corner}_$check [tcl::mathfunc::min {*}$slacks]
    }
  }
  return $figures
}

# where each instance stood, and the nets on its pins, to find the nets that a round changed
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $state
}

proc changed_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend touched {*}$nets
    if {[dict exists $before $name]} {
      lappend touched {*}[lindex [dict get $before $name] 3]
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend touched {*}[lindex $record 3]
    }
  }
  return [lsort -unique $touched]
}

# the test clock lines and memory leaves are held against repair, not against this stage
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(test|memory)_clock_} [$inst getName]]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
    [output_of $inst] setDoNotTouch 0
  }
}

# new cells legalized with every other cell in place, the changed nets routed again, and the layout
# extracted and timed again
proc reroute {before name} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![regexp {^(balance|scan_enable)_} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  set rewired 0
  foreach net_name [changed_nets $before] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc_$name.rpt -verbose 1
  puts "$name: $rewired nets routed again"
  time_routed $name
}
set scan_enable_count 0

time_routed balance_0
spread start slow
set start_slack [macro_slack]
puts "balance start, memory paths: $start_slack"

# the band that every leaf is brought into, below the latest leaf at the start
lassign [measure slow] mean means
set latest [tcl::mathfunc::max {*}[dict values $means]]
set band_low [expr {$latest - $balance_band}]
set band_middle [expr {$latest - $balance_band / 2.0}]
puts [format "balance band: %.3f to %.3f ns at the slow corner" $band_low $latest]

proc name_of {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
  lassign [measure slow] mean means groups
  set before [snapshot]
  global_route -start_incremental
  set moves 0

  # a group moves as a whole toward the middle of the band, with no leaf of it past the band's top;
  # a group past the top gives back delay cells of an earlier round
  set shifts {}
  dict for {group members} $groups {
    set group_means [lmap leaf [dict keys $members] {dict get $means $leaf}]
    set group_mean [expr {[tcl::mathop::+ {*}$group_means] / [llength $group_means]}]
    set group_latest [tcl::mathfunc::max {*}$group_means]
    set shift [expr {min($latest - $group_latest, $band_middle - $group_mean)}]
    if {$shift > $balance_tolerance} {
      set cells [delay_cells $shift]
      foreach master $cells {
        insert_before $group $master
      }
      if {[llength $cells]} {
        puts [format "balance round %d: group %s, %d leaves, %+.3f ns wanted, %s" $round [name_of $group] \
          [llength $group_means] $shift [join $cells " "]]
        incr moves [llength $cells]
        dict set shifts $group [tcl::mathop::+ 0.0 {*}[lmap master $cells {dict get $balance_delays $master}]]
      }
    } elseif {$group_latest > $latest + $balance_tolerance} {
      set over [expr {$group_latest - $latest}]
      set removed 0
      foreach cell [balance_cells $group] {
        set delay [dict get $balance_delays [[$cell getMaster] getName]]
        if {$over < $delay - $balance_tolerance} break
        remove_before $group
        set over [expr {$over - $delay}]
        dict set shifts $group [expr {[expr {[dict exists $shifts $group] ? [dict get $shifts $group] : 0.0}] - $delay}]
        incr removed
      }
      puts [format "balance round %d: group %s %+.3f ns past the band, %d delay cells taken out" $round [name_of $group] \
        [expr {$group_latest - $latest}] $removed]
      incr moves $removed
    }
  }

  # then each leaf of a gated group, counted with its group's shift, toward the middle of the band
  dict for {group members} $groups {
    set shift [expr {[dict exists $shifts $group] ? [dict get $shifts $group] : 0.0}]
    foreach leaf [dict keys $members] {
      if {$leaf eq $group} continue
      set expected [expr {[dict get $means $leaf] + $shift}]
      if {$expected < $band_low - $balance_tolerance} {
        set cells [delay_cells [expr {$band_middle - $expected}]]
        foreach master $cells {
          insert_before $leaf $master
        }
        if {[llength $cells]} {
          puts [format "balance round %d: leaf %s %+.3f ns below the band, %s" $round [name_of $leaf] \
            [expr {$expected - $band_low}] [join $cells " "]]
          incr moves [llength $cells]
        }
      } elseif {$expected > $latest + $balance_tolerance} {
        set over [expr {$expected - $latest}]
        set removed 0
        foreach cell [balance_cells $leaf] {
          set delay [dict get $balance_delays [[$cell getMaster] getName]]
          if {$over < $delay - $balance_tolerance} break
          remove_before $leaf
          set over [expr {$over - $delay}]
          incr removed
        }
        if {$removed} {
          puts [format "balance round %d: leaf %s past the band, %d delay cells taken out" $round [name_of $leaf] $removed]
          incr moves $removed
        }
      }
    }
  }

  # memory leaves against the mean of their wrapper registers
  dict for {memory registers} [wrapper_registers] {
    set inst [$block findInst $memory]
    set root [memory_leaf $inst]
    if {$root eq "" || ![llength $registers]} continue
    set target [expr {[tcl::mathop::+ {*}[lmap iterm $registers {arrival $iterm}]] / [llength $registers]}]
    set offset [expr {[arrival [$inst findITerm A_CLK]] - $target}]
    if {abs($offset) <= $balance_tolerance} continue
    if {$offset < 0} {
      set cells [delay_cells [expr {-$offset}]]
      foreach master $cells {
        insert_before $root $master
      }
      if {[llength $cells]} {
        puts [format "balance round %d: memory %s %+.3f ns from its registers, %d delay cells" $round $memory $offset [llength $cells]]
        incr moves [llength $cells]
      }
    } else {
      set removed 0
      set driver [[$root getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {_delay_[0-9]+$|^balance_} [[$driver getInst] getName]] && [load_count [$root getNet]] == 1} {
        set delay [dict get $::balance_delays [[[$driver getInst] getMaster] getName]]
        if {$offset < $delay - $balance_tolerance} break
        remove_before $root
        set offset [expr {$offset - $delay}]
        incr removed
        set driver [[$root getNet] getFirstOutput]
      }
      if {$removed} {
        puts [format "balance round %d: memory %s late, %d delay cells taken out" $round $memory $removed]
        incr moves $removed
      }
    }
  }
  if {!$moves} {
    global_route -end_incremental
    puts "balance round $round: every group within $balance_tolerance ns"
    break
  }

  reroute $before balance_$round
  puts "balance round $round: $moves changes"
  spread "round $round" slow
  puts "balance round $round, memory paths: [macro_slack]"
}

# scan enable changes with the clk edge at its pin in shift, so its hold at every flip-flop and clock
# gate has to cover the whole clock insertion delay; a delay line at the root of its tree covers that
# once, where hold repair would pad each of its three thousand ends
set enable_net [input_pad_net scan_en]
sta::redirect_string_begin
report_checks -from [get_ports scan_en] -path_delay min -scenes [scene shift fast] -format slack_only
set slacks [regexp -all -inline {[-]?[0-9]+\.[0-9]+} [sta::redirect_string_end]]
if {![llength $slacks]} {
  error "no hold check timed from scan_en in shift"
}
set enable_slack [tcl::mathfunc::min {*}$slacks]
set wanted [expr {$eco_hold_margin - $enable_slack}]
set cells {}
foreach {master delay} $scan_enable_delays {
  while {$wanted >= $delay} {
    lappend cells $master
    set wanted [expr {$wanted - $delay}]
  }
}
puts [format "scan enable: hold slack %.3f ns at the fast corner, %d delay cells at its root" $enable_slack [llength $cells]]
if {[llength $cells]} {
  set before [snapshot]
  global_route -start_incremental
  set loads [lmap iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set driver [[$enable_net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set net $enable_net
  foreach master $cells {
    set cell [new_cell $master "scan_enable_delay_[incr scan_enable_count]" $x $y]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "[$cell getName]_out"]
    [$cell findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  reroute $before scan_enable
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -path_delay min -scenes [scene shift fast] -format slack_only
  set hold [tcl::mathfunc::min {*}[regexp -all -inline {[-]?[0-9]+\.[0-9]+} [sta::redirect_string_end]]]
  sta::redirect_string_begin
  report_checks -from [get_ports scan_en] -path_delay max -scenes [scene shift slow] -format slack_only
  set setup [tcl::mathfunc::min {*}[regexp -all -inline {[-]?[0-9]+\.[0-9]+} [sta::redirect_string_end]]]
  puts [format "scan enable: hold slack %.3f ns at fast, setup slack %.3f ns at slow" $hold $setup]
  spread "scan enable" slow
}

set violations [router_violations $::env(STAGE_DIR)/route_check.rpt]
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
if {$violations != 0 || $antennas != 0} {
  write_db $::env(STAGE_DIR)/${top}_unclean.odb
  error "the balanced layout has $violations router violations and $antennas antenna violations"
}
foreach inst [$block getInsts] {
  if {[regexp {^(balance|scan_enable)_} [$inst getName]] || [$inst getName] in $held_cells} {
    $inst setDoNotTouch 1
    [output_of $inst] setDoNotTouch 1
  }
}
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/route/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
