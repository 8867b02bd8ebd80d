source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/cts/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc is_core_cell {inst} {
  return [string match "CORE*" [[$inst getMaster] getType]]
}
proc is_physical_only {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_fill_*" $master] || [string match "sg13g2_decap_*" $master]}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest place on a row to a point, as {distance x y row}
proc nearest_row_place {x y width} {
  set best {1e18 0 0 NULL}
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getSite] getName] ne $::site} continue
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $px $py $row]
    }
  }
  return $best
}

# spare cells: a cluster of gates and scan flip-flops, every data input tied low, so that each stays
# at a known state with its output unloaded; the flip-flops hang on the core clock tree, so that an
# edit can use them without a new clock wire
set instances 0
foreach inst [$block getInsts] {
  if {![is_physical_only $inst]} {
    incr instances
  }
}
set spare_masters [concat $spare_gates [lrepeat $spare_flops_per_cluster $spare_flop]]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set clusters [expr {$columns * $rows}]
set per_cluster [expr {max([llength $spare_masters], int(ceil($spare_share * $instances / double($clusters))))}]
puts "spares: $instances instances, $columns x $rows clusters of $per_cluster cells"

set spare_cells {}
set cluster_count 0
proc add_cluster {x y} {
  global block db dbu spare_masters per_cluster tie_low tie_fanout spare_cells cluster_count spare_clock_pin
  set name spare_$cluster_count
  incr cluster_count
  set masters {}
  for {set index 0} {$index < $per_cluster} {incr index} {
    lappend masters [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]
  }
  set width 0
  foreach master $masters {
    incr width [[$db findMaster $master] getWidth]
  }
  lassign [nearest_row_place $x $y $width] distance px py row
  set tie ""
  set tied 0
  set offset 0
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$px + $offset}] $py
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $spare_clock_pin} {
        if {$tie eq "" || $tied == $tie_fanout} {
          set tie_inst [odb::dbInst_create $block [$db findMaster $tie_low] ${name}_tie_[llength $spare_cells]]
          $tie_inst setOrient [$row getOrient]
          $tie_inst setLocation [expr {$px + $offset}] $py
          $tie_inst setPlacementStatus PLACED
          set tie [odb::dbNet_create $block ${name}_low_[llength $spare_cells]]
          foreach tie_iterm [$tie_inst getITerms] {
            if {[$tie_iterm isOutputSignal]} {
              $tie_iterm connect $tie
            }
          }
          set tied 0
        }
        $iterm connect $tie
        incr tied
      }
    }
    lappend spare_cells $inst
    incr index
  }
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
    add_cluster $x $y
  }
}
detailed_placement

# a cluster more wherever a core cell is out of reach of every spare cell
set reach [expr {$spare_reach * $dbu}]
for {set round 0} {$round < 5} {incr round} {
  set spots [lmap inst $spare_cells {center $inst}]
  set far ""
  foreach inst [$block getInsts] {
    if {![is_core_cell $inst] || [is_physical_only $inst]} continue
    lassign [center $inst] x y
    set nearest 1e18
    foreach spot $spots {
      lassign $spot sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$distance <= $reach} break
      }
    }
    if {$nearest > $reach} {
      set far $inst
      break
    }
  }
  if {$far eq ""} break
  puts "spares: [$far getName] is out of reach, one more cluster beside it"
  add_cluster {*}[center $far]
  detailed_placement
}
if {$far ne ""} {
  error "spare cells leave [$far getName] out of reach"
}

# free tree: the clk nets in front of every clock gate
set clock_root [input_pad_net clk]
set free_tree [dict create]
set pending [list $clock_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set free_tree [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [output_of [$iterm getInst]]
    }
  }
}

# the test clock lines and the memory leaves are sized to their targets and take no spare
set gated_leaves [lmap net [tree_leaves $clock_root] {
  if {[$net isDoNotTouch] || [dict exists $free_tree [$net getName]]} continue
  set net
}]
set free_leaves [lmap net [tree_leaves $clock_root 1] {
  if {[$net isDoNotTouch] || [string match "memory_clock_*" [$net getName]]} continue
  set net
}]
puts "spares: [llength $free_leaves] leaves of the free tree, [llength $gated_leaves] behind clock gates"

# distance from a pin to the driver of a leaf, as hang_on_leaf measures it, in um
proc leaf_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] bx by
  return [expr {(abs($bx - $x) + abs($by - $y)) / double([[ord::get_db_block] getDefUnits])}]
}

# a spare flip-flop takes a free pin of a free leaf within reach, so that an edit that uses it is not
# bound to one gate's clock, and otherwise hangs on the nearest leaf behind a gate. No leaf is built
# for spares on the free tree, because it would clock them in every cycle.
set far_leaves {}
set on_free_tree 0
foreach inst $spare_cells {
  set iterm [$inst findITerm $spare_clock_pin]
  if {$iterm ne "NULL"} {
    set near [lmap net $free_leaves {
      if {[load_count $net] >= $clock_fanout || [leaf_distance $iterm $net] > $spare_clock_reach} continue
      set net
    }]
    if {[llength $near]} {
      lassign [hang_on_leaf $iterm $near $clock_fanout] leaf distance
      incr on_free_tree
      puts [format "spares: %s on free leaf %s, %.1f um" [$inst getName] [$leaf getName] $distance]
    } else {
      lassign [hang_on_leaf $iterm $gated_leaves $clock_fanout] leaf distance
    }
    if {$distance > $spare_clock_reach} {
      lappend far_leaves $leaf
    }
  }
  set_dont_touch [$inst getName]
}
puts "spares: $on_free_tree spare flip-flops on the free tree"

# a leaf that reaches out to a spare flip-flop gets a stronger driver, which keeps the clock's slew
# at the tree's own flip-flops and at the spare within the limit
set stronger [[ord::get_db] findMaster $spare_leaf_buffer]
set resized 0
foreach leaf [lsort -unique $far_leaves] {
  set driver [[$leaf getFirstOutput] getInst]
  if {[[$driver getMaster] getWidth] < [$stronger getWidth]} {
    $driver swapMaster $stronger
    incr resized
  }
}
puts "spares: $resized leaf buffers resized for far spare flip-flops"
detailed_placement
puts "spares: [llength $spare_cells] cells in $cluster_count clusters"

# decap: a share of the cell area, spread in proportion to the cell area near each place
set bin [expr {round(50.0 * $dbu)}]
set cell_area 0.0
set bins {}
foreach inst [$block getInsts] {
  if {![is_core_cell $inst] || [is_physical_only $inst]} continue
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  lassign [center $inst] x y
  dict incr bins "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {round($area / 1e6)}]
}
set target [expr {$decap_share * $cell_area}]

# gaps in the rows, from the placed cells and the placement blockages of each row
set row_cells {}
foreach inst [$block getInsts] {
  if {![is_core_cell $inst]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      dict lappend row_cells [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set decap_masters [lmap name $decap_cells {$db findMaster $name}]
set smallest [tcl::mathfunc::min {*}[lmap master $decap_masters {expr {double([$master getWidth]) * [$master getHeight]}}]]
set placed_area 0.0
set spent {}
set count 0
foreach pass {local even} {
  foreach row [$block getRows] {
    if {[[$row getSite] getName] ne $site} continue
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMin]]]
    if {[dict exists $row_cells $y]} {
      lappend spans {*}[lsort -integer -index 0 [dict get $row_cells $y]]
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set added {}
    set site_step [[$row getSite] getWidth]
    set covered [$box xMin]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set start [expr {[$box xMin] + int(ceil(double($covered - [$box xMin]) / $site_step)) * $site_step}]
      set end [lindex $spans $index 0]
      set covered [expr {max($covered, [lindex $spans $index 1])}]
      while {$start < $end} {
        set key "[expr {$start / $bin}],[expr {$y / $bin}]"
        if {$pass eq "local"} {
          set share [expr {[dict exists $bins $key] ? [dict get $bins $key] * 1e6 / $cell_area : 0.0}]
          set quota [expr {$share * $target}]
          set used [expr {[dict exists $spent $key] ? [dict get $spent $key] : 0.0}]
          if {$used + $smallest > $quota} break
        } elseif {$placed_area >= $target} {
          break
        }
        set fitted ""
        foreach master $decap_masters {
          if {$start + [$master getWidth] <= $end} {
            set fitted $master
            break
          }
        }
        if {$fitted eq ""} break
        set inst [odb::dbInst_create $block $fitted DECAP_$count]
        incr count
        $inst setOrient [$row getOrient]
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        set area [expr {double([$fitted getWidth]) * [$fitted getHeight]}]
        set placed_area [expr {$placed_area + $area}]
        dict set spent $key [expr {([dict exists $spent $key] ? [dict get $spent $key] : 0.0) + $area}]
        lappend added [list $start [expr {$start + [$fitted getWidth]}]]
        incr start [$fitted getWidth]
      }
    }
    if {[llength $added]} {
      dict lappend row_cells $y {*}$added
    }
  }
  if {$placed_area >= $target} break
}
puts [format "decap: %d cells, %.0f um2, %.2f %% of %.0f um2 of cells" $count [expr {$placed_area / $dbu / $dbu}] \
  [expr {100.0 * $placed_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
if {$placed_area < $target} {
  error "decap reaches only [format %.2f [expr {100.0 * $placed_area / $cell_area}]] % of the cell area"
}

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_timing
report_design_area

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/cts/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
