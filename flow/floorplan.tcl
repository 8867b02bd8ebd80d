source flow/settings.tcl
source flow/load.tcl
read_verilog $::env(BUILD_DIR)/synth/$top.v
link_design $top
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc snap {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
if {$frozen_core_side ne ""} {
  set core_side $frozen_core_side
} else {
  set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
}
set margin [expr {$ring_space + $io_cell_depth + $bond_pad_size + $seal_space}]

# pad ring: the side with the widest pads, between the corner cells
set pad_row_width {}
foreach inst [$block getInsts] {
  if {[regexp {^pad_([a-z]+)_} [$inst getName] -> side]} {
    dict incr pad_row_width $side [[$inst getMaster] getWidth]
  }
}
set ring_row [um [tcl::mathfunc::max {*}[dict values $pad_row_width]]]
set ring_die [expr {$ring_row + 2 * ($seal_space + $bond_pad_size + $io_cell_depth)}]
set core_x [snap $margin $site_width]
set core_y [snap $margin $row_height]
if {$frozen_die_side ne ""} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
  puts [format "outline: frozen die %d um, %.0f um of pads on the longest side" $frozen_die_side $ring_row]
} elseif {$ring_die - 2 * $margin > $core_side} {
  if {$frozen_core_side ne ""} {
    error [format "frozen core of %.2f um gives a die below the %.0f um that the pad ring needs" $core_side $ring_die]
  }
  # the core fills the die that the ring needs, in whole sites and rows
  set core_width [expr {floor(($ring_die - 2 * $margin) / $site_width + 1e-9) * $site_width}]
  set core_height [expr {floor(($ring_die - $margin - $core_y) / $row_height + 1e-9) * $row_height}]
  puts [format "outline: the pad ring binds, %.0f um of pads on its longest side" $ring_row]
} else {
  set core_width [expr {round($core_side / $site_width) * $site_width}]
  set core_height [expr {round($core_side / $row_height) * $row_height}]
  puts [format "outline: the core binds, %.0f um of pads on the longest side" $ring_row]
}
set die_side [expr {round(max($core_x + $core_width, $core_y + $core_height) + $margin)}]
if {$die_side < $ring_die} {
  error [format "die of %d um is below the %.0f um that the pad ring needs" $die_side $ring_die]
}
if {$frozen_die_side ne "" && $die_side != $frozen_die_side} {
  error [format "frozen core of %.2f x %.2f um gives a die of %d um, not the frozen %d um" \
    $core_width $core_height $die_side $frozen_die_side]
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %d um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $die_side [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# supplies of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset [expr {$bond_pad_size + $seal_space}]

set row_start [expr {$bond_pad_size + $seal_space + $io_cell_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set pads [lsort [lmap inst [$block getInsts] {
    if {![string match "pad_${side}_*" [$inst getName]]} continue
    $inst getName
  }]]
  set count [llength $pads]
  set pitch [expr {$row_length / $count}]
  set index 0
  foreach pad $pads {
    set width [um [[[$block findInst $pad] getMaster] getWidth]]
    set offset [expr {round($index * $pitch + ($pitch - $width) / 2.0)}]
    # pads are numbered clockwise, so east and south count down from their first corner
    if {$side eq "north" || $side eq "west"} {
      set location [expr {$row_start + $offset}]
    } else {
      set location [expr {$row_start + $row_length - $offset - $width}]
    }
    place_pad -row $row -location $location $pad
    incr index
  }
}

# corner cells of the netlist go onto the corner sites
foreach corner {north_west north_east south_east south_west} {
  set name IO_CORNER_[string toupper $corner]
  set row [lsearch -inline -exact -index 0 [lmap row [$block getRows] {list [$row getName] $row}] $name]
  set row [lindex $row 1]
  set inst [$block findInst corner_$corner]
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  set placed [$inst getBBox]
  $inst setLocation [expr {2 * [$box xMin] - [$placed xMin]}] [expr {2 * [$box yMin] - [$placed yMin]}]
  $inst setPlacementStatus FIRM
}

foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] pad_*

# one terminal for each signal port, on the Metal5 plate of its bond pad, since signals keep to
# Metal1 to Metal5 and the router takes one pin a terminal; the supplies keep theirs on TopMetal2
set port_layer [[ord::get_db_tech] findLayer $signal_port_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set bond ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond [$iterm getInst]
    }
  }
  if {$bond eq ""} {
    error "port [$bterm getName] has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$bond getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
remove_io_rows

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by wrapper name
proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "\[./\]${name}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro for wrapper $name"
}

# place a macro by its lower left corner in core coordinates, snapped to sites and rows
proc put {name x y orient} {
  global core_x core_y site_width row_height
  set inst [macro $name]
  set x [expr {$core_x + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y + floor($y / $row_height + 1e-6) * $row_height}]
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
proc size {name} {
  set master [[macro $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# cell area that each band holds
set south_area 0.0
set north_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  set band other
  foreach unit $south_band_units {
    if {[string match "$unit*" $name]} { set band south }
  }
  foreach unit $north_band_units {
    if {[string match "$unit*" $name]} { set band north }
  }
  set ${band}_area [expr {[set ${band}_area] + $area}]
}
set south_area [expr {$south_area + $other_area / 2}]
set north_area [expr {$north_area + $other_area / 2}]

# macro strips and bands of this top
source flow/strips_$top.tcl

# every macro inside the core, on the site grid and clear of the others
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0} {
    error "macro [$inst getName] is off the site grid"
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
