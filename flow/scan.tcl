# scan flip-flops and chains are made by database edits, since the layout tool inserts no scan

proc pad_net {pattern pin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }
  error "no pad $pattern"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# replace each plain flip-flop by its scan twin under the same name, scan enable from its pad
proc scan_swap {pairs enable_pad} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [pad_net $enable_pad p2c]
  set flops [lmap inst [$block getInsts] {
    if {![dict exists $pairs [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $pairs [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
  }
  puts "scan: [llength $flops] flip-flops swapped"
}

# a reset pin driven by logic, not by a tie cell; repair may have put buffers and inverters after the tie
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_tie*" $master]} {
      return 0
    }
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# net at the root of a clock pin, back through the cells that pass the clock; a gated, buffered or
# inverted branch has the root of the net in front of it
proc root_clock {net passing} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    set input ""
    foreach {pattern pin} $passing {
      if {[string match $pattern $master]} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return $net
    }
    set next [[[$driver getInst] findITerm $input] getNet]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  error "scan: no root for the clock net [$net getName]"
}

# order by horizontal stripes, alternating direction, so that neighbours in a chain lie close
proc snake {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# stitch the placed scan flip-flops into balanced chains between the scan pads
proc scan_stitch {chains latch_master tie_master first_stage end_pattern passing report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]

  # flip-flops are grouped by root clock, so that those behind clock gates join the snake of their root
  set roots {}
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $net]} {
      dict set roots $net [[root_clock $net $passing] getName]
    }
    dict lappend domains [dict get $roots $net] $inst
  }
  dict for {root flops} $domains {
    puts "scan: root clock $root has [llength $flops] flip-flops"
  }

  # the largest tree fills the chains in snake order; each other tree opens a chain of its own, so that
  # every lockup latch sits on a crossing into the core clock, which the constraints already bound
  set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
    [lmap {clock flops} $domains {list $clock $flops}]]
  set main [snake [lindex $order 0 1] [expr {round(60 * $dbu)}]]

  # each chain ends on a register-file flip-flop: it has a live reset and never takes memory data, so the
  # scan outputs are known after reset in functional mode; the southernmost are nearest the scan pads
  set candidates {}
  foreach inst $main {
    if {[string match $end_pattern [$inst getName]] && [has_reset $inst]} {
      lappend candidates [list [lindex [$inst getLocation] 1] $inst]
    }
  }
  set ends [lmap item [lrange [lsort -integer -index 0 $candidates] 0 [expr {$chains - 1}]] {lindex $item 1}]
  if {[llength $ends] < $chains} {
    error "scan: only [llength $ends] flip-flops match $end_pattern to end the chains"
  }
  set rest {}
  foreach inst $main {
    if {$inst ni $ends} {
      lappend rest $inst
    }
  }
  set main $rest
  set prefixes [lrepeat $chains {}]
  set index 0
  foreach item [lrange $order 1 end] {
    set chain [expr {$index % $chains}]
    lset prefixes $chain [concat [lindex $prefixes $chain] [snake [lindex $item 1] [expr {round(60 * $dbu)}]]]
    incr index
  }
  set total [expr {[llength $main] + [llength [concat {*}$prefixes]] + $chains}]
  set start 0
  set file [open $report w]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set prefix [lindex $prefixes $chain]
    set take [expr {$length - [llength $prefix] - 1}]
    set members [concat $prefix [lrange $main $start [expr {$start + $take - 1}]] [list [lindex $ends $chain]]]
    incr start $take

    # a chain ends on a flip-flop with a live reset, so that its scan output is known after reset,
    # and never on the first stage of a synchronizer
    set index [expr {[llength $members] - 1}]
    while {[string match $first_stage [[lindex $members $index] getName]] || ![has_reset [lindex $members $index]]} {
      incr index -1
    }
    if {$index != [llength $members] - 1} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set previous [pad_net "pad_*_scan_in_$chain" p2c]
    set previous_clock ""
    set previous_root ""
    set count 0
    foreach inst $members {
      set clock [[$inst findITerm CLK] getNet]
      set root [dict get $roots $clock]
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$latches"]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "scan_lockup_${chain}_${latches}_tie"]
        set high [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_high"]
        set out [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $out
        # the latch stands by the flip-flop that launches into it, on that flip-flop's clock tree, so
        # that it does not pull the tree of a small domain across the die
        lassign [$previous_inst getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        puts $file "chain $chain lockup [$latch getName]"
        set previous $out
        incr latches
      }
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
      set previous_clock $clock
      set previous_root $root
      set previous_inst $inst
      puts $file "chain $chain flop [$inst getName]"
      incr count
    }

    # the scan output pad leaves its tie cell for the last flip-flop
    set pad_in [lindex [lmap inst [$block getInsts] {
      if {![string match "pad_*_scan_out_$chain" [$inst getName]]} continue
      $inst findITerm c2p
    }] 0]
    set tied [$pad_in getNet]
    $pad_in disconnect
    $pad_in connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
    puts $file "chain $chain length $count"
    puts "scan: chain $chain has $count flip-flops"
  }
  close $file
  puts "scan: $latches lockup latches"
}
