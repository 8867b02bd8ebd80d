source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
read_db $::env(BUILD_DIR)/pdn/$top.odb
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers

# scan flip-flops before placement, so that they are placed at their own size
set pairs {}
foreach {plain scan} $scan_flops {
  dict set pairs $plain $scan
}
scan_swap $pairs pad_*_scan_en
global_connect

# buffers chosen without places only lengthen wires; repair puts back what the placed wires need,
# and placement weights the nets of the worst paths
remove_buffers
global_placement -density $place_density -routability_driven -timing_driven

# a register of a gate that serves one side of the middle strip and was placed on the other is moved
# across the strip and held there while placement goes on, so that its logic follows it; regions
# would serve, but the placer closes them to every other cell
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set strip_bottom [$core yMax]
set strip_top [$core yMin]
foreach inst [$block getInsts] {
  foreach pattern $middle_strip_macros {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
      set strip_top [expr {max($strip_top, [$box yMax])}]
    }
  }
}
if {$strip_bottom >= $strip_top} {
  error "no macro of the middle strip found"
}
set margin [expr {round(($band_halo + 2 * $row_height) * $dbu)}]

# the incremental placement can pull a register that was on its side, and so not held, across the
# strip (the derivative's clip_event went north), so the check is repeated until none is moved. After
# the first round a register over the strip's near half is left where it is, since legalization takes
# it to the near edge, and cells that overlap the strip there keep coming back in every round. A
# placement that still leaves registers across after the first round holds all of them from then on,
# since each fresh placement can pull others across.
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]
set held {}
for {set round 0} {$round < $clock_gate_rounds} {incr round} {
  set moved_now 0
  dict for {gate side} $clock_gate_sides {
    set inst [$block findInst $gate.gate]
    if {$inst eq "NULL"} {
      error "no clock gate $gate.gate in the netlist"
    }
    set moved 0
    set registers 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set register [$iterm getInst]
      incr registers
      lassign [$register getLocation] x y
      set height [[$register getBBox] getDY]
      if {$round == 0} {
        set north_wrong [expr {$y < $strip_top}]
        set south_wrong [expr {$y + $height > $strip_bottom}]
      } else {
        set north_wrong [expr {$y + $height / 2 < $strip_middle}]
        set south_wrong [expr {$y + $height / 2 > $strip_middle}]
      }
      if {$side eq "north" && $north_wrong} {
        $register setLocation $x [expr {$strip_top + $margin}]
      } elseif {$side eq "south" && $south_wrong} {
        $register setLocation $x [expr {$strip_bottom - $margin - $height}]
      } else {
        if {$round > 0} {
          $register setPlacementStatus LOCKED
          lappend held $register
        }
        continue
      }
      $register setPlacementStatus LOCKED
      lappend held $register
      incr moved
    }
    incr moved_now $moved
    puts [format "clock gate %s: %d of %d registers moved %s of the middle strip" $gate $moved $registers $side]
  }
  if {!$moved_now} break
  if {$round == $clock_gate_rounds - 1} {
    error "registers of the split clock gates still cross the middle strip after $clock_gate_rounds rounds"
  }
  # the next placement starts afresh around the held registers: an incremental one drags the logic of
  # a gate whose registers were mostly on the wrong side across the strip behind them, and left the
  # post-processing multipliers 13 ns late where 407 of the south gate's 623 registers had gone north
  global_placement -density $place_density -routability_driven -timing_driven
}
foreach register $held {
  $register setPlacementStatus PLACED
}

# the placer can leave a clock gate away from its registers, whose clock wire it sees as one net;
# a gate further than the reach from their centroid is moved onto it before the tree is built
set gates 0
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set gate 0
  foreach pattern $clock_gates {
    if {[string match $pattern $master]} {
      set gate 1
    }
  }
  if {!$gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr loads
  }
  if {!$loads} continue
  incr gates
  set box [$inst getBBox]
  set center_x [expr {$sum_x / $loads}]
  set center_y [expr {$sum_y / $loads}]
  set distance [expr {(abs($center_x - [$box xCenter]) + abs($center_y - [$box yCenter])) / double($dbu)}]
  if {$distance > $clock_gate_reach} {
    $inst setLocation [expr {round($center_x - [$box getDX] / 2.0)}] [expr {round($center_y - [$box getDY] / 2.0)}]
    incr moved
    puts [format "clock gate %s moved %.1f um to the centroid of its %d loads" [$inst getName] $distance $loads]
  } else {
    puts [format "clock gate %s stays, %.1f um from the centroid of its %d loads" [$inst getName] $distance $loads]
  }
}
puts "clock gates: $gates, $moved moved"

# chains by location, then the latches and ties they added get supplies
scan_stitch $scan_chains $lockup_latch $tie_high $sync_first_stage $scan_chain_end $clock_passing \
  $::env(STAGE_DIR)/scan_chains.txt
global_connect

source flow/checks.tcl

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
