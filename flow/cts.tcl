source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/place/$top.odb
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# clock nets from each clock pad through the test muxes and clock gates to the registers, with the
# number of clock gates in front of each
set passing {sg13g2_mux2_* sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set clock_nets {}
set gate_depth {}
set pending {}
foreach clock {clk tuner_bclk spi_sclk} {
  lappend pending [list [input_pad_net $clock] 0]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net depth
  if {$net in $clock_nets} continue
  lappend clock_nets $net
  dict set gate_depth [$net getName] $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    set master [[$inst getMaster] getName]
    foreach pattern $passing {
      if {[string match $pattern $master] && [output_of $inst] ne "NULL"} {
        lappend pending [list [output_of $inst] [expr {$depth + [string match {sg13g2_*lgcp_*} $master]}]]
      }
    }
  }
}
puts "clock nets: [lmap net $clock_nets {$net getName}]"

# memories come off the clock while the tree is built, so that their pins join the register tree
# afterwards; built as sinks of their own, they were clocked well before their registers
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend memory_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins: [llength $memory_pins]"

# the test clock muxes come off clk too; the tree builder would hang them on a leaf of clk, and their
# domains' trees would then come on top of the whole clk tree in shift
set test_mux_pins {}
foreach inst [$block getInsts] {
  if {![string match $test_clock_muxes [$inst getName]]} continue
  set iterm [$inst findITerm $test_clock_pin]
  lappend test_mux_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "test clock mux pins: [llength $test_mux_pins]"

# the trees behind the clock gates are built first, deepest first, so that the tree in front of a
# gate is balanced with the latency behind it; built in one pass, the gated registers came 0.85 ns
# after the free ones
for {set depth [tcl::mathfunc::max {*}[dict values $gate_depth]]} {$depth >= 0} {incr depth -1} {
  set nets [dict keys [dict filter $gate_depth value $depth]]
  puts "clock tree pass behind $depth gates: [llength $nets] nets"
  clock_tree_synthesis -clk_nets $nets -sink_clustering_size $clock_cluster \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
}

# wrapper registers of each memory, the flip-flops on its read data behind the buffers that repair
# put there
set wrapper_registers {}
foreach inst [$block getInsts] {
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
      } elseif {$master in $scan_flops && [[$load getMTerm] getName] eq "D"} {
        lappend registers [[$load getInst] getName]
      }
    }
  }
  dict set wrapper_registers [$inst getName] [lsort -unique $registers]
}

# a memory whose wrapper registers are free goes onto the nearest leaf of flip-flops alone that has
# room; behind a clock gate, the memory gets a leaf buffer of its own at its pins, fed from the net in
# front of that gate and delayed below until it arrives with the registers, since a net that feeds
# a gate comes 0.4 to 0.6 ns ahead of the registers behind it
set memory_leaves {}
dict for {memory registers} $wrapper_registers {
  set pins [lmap item $memory_pins {
    set iterm [lindex $item 0]
    if {[[$iterm getInst] getName] ne $memory} continue
    set iterm
  }]
  if {![llength $registers]} {
    error "no wrapper registers found on the read data of $memory"
  }
  set net [[[$block findInst [lindex $registers 0]] findITerm CLK] getNet]
  set gate ""
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      if {[regexp {^sg13g2_s?lgcp_} [[$driver getMaster] getName]]} {
        set gate $driver
      }
      break
    }
  }

  if {$gate eq ""} {
    foreach iterm $pins {
      set root [lindex [lsearch -inline -index 0 $memory_pins $iterm] 1]
      lassign [hang_on_leaf $iterm [tree_leaves [$block findNet $root] 1] $clock_fanout] leaf distance
      puts [format "memory pin %s/%s on %s, %.1f um from its buffer" $memory [[$iterm getMTerm] getName] \
        [$leaf getName] $distance]
    }
    continue
  }
  set name "memory_clock_[llength $memory_leaves]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] $name]
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {!$found} {
    lassign [[$block findInst $memory] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  set wire [odb::dbNet_create $block "${name}_wire"]
  [$buffer findITerm X] connect $wire
  foreach iterm $pins {
    $iterm connect $wire
  }
  lappend memory_leaves [list $memory $buffer [lindex $pins 0]]
  puts "memory $memory: clock pins on $name from [[[$gate findITerm CLK] getNet] getName], in front of [$gate getName]"
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_latency > $::env(STAGE_DIR)/clock_latency.txt

# test clock lines
proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

# clock pins under a net, through buffers, inverters, clock gates and the delay cells of memory leaves
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"} continue
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [$master getName]]} {
        lappend pending [output_of [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a cell put in front of a pin, on the pin's net
proc insert_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set cell [new_cell $master $name $x $y]
  set out [odb::dbNet_create $block "${name}_out"]
  [$cell findITerm A] connect $net
  $iterm disconnect
  $iterm connect $out
  [$cell findITerm X] connect $out
  return $cell
}

proc remove_before {iterm cell} {
  set net [[$cell findITerm A] getNet]
  set out [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
  $iterm connect $net
}

# delay cells in front of a pin, the longest that still fits, until the measured pin behind it
# arrives at the target
proc delay_to_target {iterm measured target prefix} {
  set arrival [pin_arrival $measured]
  set delays 0
  foreach master $::test_clock_delays {
    while {$arrival < $target - $::test_clock_tolerance} {
      set cell [insert_before $iterm $master "${prefix}_delay_$delays"]
      estimate_parasitics -placement
      set later [pin_arrival $measured]
      if {$later > $target + $::test_clock_tolerance} {
        remove_before $iterm $cell
        estimate_parasitics -placement
        break
      }
      set arrival $later
      incr delays
    }
  }
  return [list $delays $arrival]
}

# memory leaves, delayed to the mean arrival of their wrapper registers
foreach item $memory_leaves {
  lassign $item memory buffer pin
  set target [mean_arrival [lmap name [dict get $wrapper_registers $memory] {[$block findInst $name] findITerm CLK}]]
  set early [pin_arrival $pin]
  lassign [delay_to_target [$buffer findITerm A] $pin $target [$buffer getName]] delays arrival
  puts [format "memory %s: registers at %.3f ns, leaf %.3f ns, %d delay cells give %.3f ns" $memory $target $early \
    $delays $arrival]
}

set clock_source [input_pad_net clk]
set core_sinks [clock_sinks $clock_source]
set core_mean [mean_arrival $core_sinks]
puts [format "clk: %d registers, mean arrival %.3f ns" [llength $core_sinks] $core_mean]
set dbu [$block getDefUnits]

# a line may start on the clock pad's net or on any net of the clk tree that feeds further buffers,
# at the arrival of its driver
set sources {}
set pending [list $clock_source]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend children [output_of [$iterm getInst]]
    }
  }
  if {![llength $children]} continue
  set driver [$net getFirstOutput]
  if {$net eq $clock_source} {
    set driver [lindex [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }] 0]
  }
  lassign [[$driver getInst] getLocation] x y
  lappend sources [list $net [pin_arrival $driver] $x $y]
  lappend pending {*}$children
}

# targets first, since each line loads the tree a little
set lines {}
foreach item $test_mux_pins {
  lassign $item mux_pin -
  set mux [$mux_pin getInst]
  set sinks [clock_sinks [[$mux findITerm X] getNet]]
  set mux_delay [expr {[pin_arrival [$mux findITerm X]] - [pin_arrival [$mux findITerm A0]]}]
  set tree [expr {[mean_arrival $sinks] - [pin_arrival [$mux findITerm X]]}]
  set target [expr {$core_mean - $tree - $mux_delay}]
  lappend lines [list $mux_pin $target [llength $sinks] $tree $mux_delay]
}

# the nearest source from which the line, at its rate per millimetre, arrives in time
foreach item $lines {
  lassign $item mux_pin target
  set mux [$mux_pin getInst]
  set domain [lindex [split [$mux getName] .] 1]
  lassign [$mux getLocation] mux_x mux_y
  set best ""
  foreach source $sources {
    lassign $source net arrival x y
    set distance [expr {(abs($mux_x - $x) + abs($mux_y - $y)) / double($dbu) / 1000.0}]
    set estimate [expr {$arrival + $test_clock_rate * $distance}]
    set key [expr {$estimate <= $target - $test_clock_tolerance ? $distance : 1e6 + $estimate}]
    if {$best eq "" || $key < [lindex $best 0]} {
      set best [list $key $net $x $y $estimate]
    }
  }
  lassign $best - net source_x source_y estimate
  puts [format "test clock %s: from %s, estimated %.3f ns against %.3f" $domain [$net getName] $estimate $target]

  # repeaters on the straight line from the source to the mux
  set distance [expr {abs($mux_x - $source_x) + abs($mux_y - $source_y)}]
  set stages [expr {max(1, int(ceil($distance / ($test_clock_spacing * $dbu))))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$source_x + ($mux_x - $source_x) * $stage / double($stages)}]
    set y [expr {$source_y + ($mux_y - $source_y) * $stage / double($stages)}]
    set repeater [new_cell $test_clock_repeater "test_clock_${domain}_$stage" $x $y]
    [$repeater findITerm A] connect $net
    # a net named like an instance is written to the parasitics file under the instance's index
    set net [odb::dbNet_create $block "test_clock_${domain}_wire_$stage"]
    [$repeater findITerm X] connect $net
  }
  $mux_pin connect $net
}
detailed_placement
estimate_parasitics -placement

foreach item $lines {
  lassign $item mux_pin target sinks tree mux_delay
  set domain [lindex [split [[$mux_pin getInst] getName] .] 1]
  set line [pin_arrival $mux_pin]
  lassign [delay_to_target $mux_pin $mux_pin $target "test_clock_$domain"] delays arrival
  puts [format "test clock %s: %d sinks, tree %.3f ns, mux %.3f ns, target %.3f ns at the mux, line %.3f ns, %d delay cells give %.3f ns" \
    $domain $sinks $tree $mux_delay $target $line $delays $arrival]
}

# repair must leave the lines and memory leaves as they were sized
foreach inst [$block getInsts] {
  if {[string match test_clock_* [$inst getName]] || [string match memory_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [output_of $inst] setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
foreach item $test_mux_pins {
  lassign $item mux_pin -
  puts [format "test clock %s: %.3f ns at the mux after legalization" [[$mux_pin getInst] getName] [pin_arrival $mux_pin]]
}

# repair at both corners: setup at the slow one, hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# scan enable reaches its flip-flops through a tree of buffers with the cells' fanout limit
set pending [list [input_pad_net scan_en]]
set depth 0
set widest 0
set loads 0
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    set widest [expr {max($widest, [load_count $net])}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
        lappend next [output_of [$iterm getInst]]
      } else {
        incr loads
      }
    }
  }
  set pending $next
  incr depth
}
puts "scan enable: $loads loads, $depth levels, at most $widest loads on a net"
if {$widest > $scan_enable_fanout} {
  error "scan enable has a net with $widest loads"
}

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format end -corner slow > $::env(STAGE_DIR)/setup_end.txt
report_checks -path_delay min -group_path_count 5 -format end -corner fast > $::env(STAGE_DIR)/hold_end.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -corner slow > $::env(STAGE_DIR)/setup_paths.txt
write_timing
report_design_area

# clock tree: gated branches against the free registers of clk, and memory clock pins against their
# wrapper registers; late arrival is the slow corner's, early the fast one's
proc arrival_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set figures {}
  foreach values [list $late $early] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend figures $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return $figures
}

# flip-flop clock pins alone, without the test clock muxes and lockup latches on the tree
proc sink_pins {iterms} {
  return [lmap iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ni $::scan_flops} continue
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
}

set report [open $::env(STAGE_DIR)/clock_tree.txt w]
puts $report [format "%-44s %6s  %-23s  %-23s" branch sinks "late mean (min max)" "early mean (min max)"]
set gated {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  lappend gated {*}$sinks
  lassign [arrival_figures [sink_pins $sinks]] late low high early early_low early_high
  puts $report [format "%-44s %6d  %6.3f (%6.3f %6.3f)  %6.3f (%6.3f %6.3f)" [$inst getName] [llength [sink_pins $sinks]] \
    $late $low $high $early $early_low $early_high]
}
set free [lmap iterm [clock_sinks $clock_source] {
  if {$iterm in $gated} continue
  set iterm
}]
lassign [arrival_figures [sink_pins $free]] late low high early early_low early_high
puts $report [format "%-44s %6d  %6.3f (%6.3f %6.3f)  %6.3f (%6.3f %6.3f)" "free registers of clk" [llength [sink_pins $free]] \
  $late $low $high $early $early_low $early_high]
if {[llength $gated]} {
  lassign [arrival_figures [sink_pins $gated]] late low high early early_low early_high
  puts $report [format "%-44s %6d  %6.3f (%6.3f %6.3f)  %6.3f (%6.3f %6.3f)" "gated registers of clk" [llength [sink_pins $gated]] \
    $late $low $high $early $early_low $early_high]
}

puts $report ""
puts $report [format "%-44s %6s  %-23s  %-23s" "memory clock pin" registers "late pin, registers" "early pin, registers"]
foreach item $memory_pins {
  lassign $item iterm
  set memory [[$iterm getInst] getName]
  set pin [get_pins "$memory/[[$iterm getMTerm] getName]"]
  set registers [lmap name [dict get $wrapper_registers $memory] {get_pins $name/CLK}]
  if {![llength $registers]} {
    puts $report [format "%-44s %6d  no wrapper registers found" [get_full_name $pin] 0]
    continue
  }
  lassign [arrival_figures $registers] late - - early
  puts $report [format "%-44s %6d  %6.3f %6.3f  %+6.3f  %6.3f %6.3f  %+6.3f" [get_full_name $pin] [llength $registers] \
    [get_property $pin arrival_max_rise] $late [expr {[get_property $pin arrival_max_rise] - $late}] \
    [get_property $pin arrival_min_rise] $early [expr {[get_property $pin arrival_min_rise] - $early}]]
}
close $report
set handle [open $::env(STAGE_DIR)/clock_tree.txt]
puts [read $handle]
close $handle

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/place/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

# clock gating checks in every mode: the enable against the gate's clock, and the test enable, which
# is timed in shift only
set gate_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    lappend gate_pins [get_pins "[$inst getName]/GATE"] [get_pins "[$inst getName]/SCE"]
  }
}
if {![llength $gate_pins]} {
  puts "gating checks: no clock gates"
} else {
  set libraries(slow) [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
  set libraries(fast) [concat $::env(STDCELL_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)]
  set gating_modes {func shift mbist}
  foreach mode $gating_modes {
    set ::env(TIMING_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  foreach mode $gating_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
  }
  estimate_parasitics -placement
  set report $::env(STAGE_DIR)/gating_checks.txt
  file delete $report
  foreach mode $gating_modes {
    foreach {corner check} {slow max fast min} {
      set scene ${mode}_$corner
      set handle [open $report a]
      puts $handle "$mode mode, $corner corner"
      close $handle
      report_checks -to $gate_pins -scenes $scene -path_delay $check -format end -group_path_count 1000 \
        -endpoint_path_count 1 >> $report
      sta::redirect_string_begin
      report_checks -to $gate_pins -scenes $scene -path_delay $check -format slack_only
      set slacks [regexp -all -inline {[-]?[0-9]+\.[0-9]+} [sta::redirect_string_end]]
      if {![llength $slacks]} {
        error "no gating check timed in $scene"
      }
      puts [format "gating checks %-11s %s %8.3f ns" $scene [expr {$check eq "max" ? "setup" : "hold "}] \
        [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
