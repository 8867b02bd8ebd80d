source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl

# a scratch session from the edited DEF; only the wiring of the plan's nets is taken from it
read_def $::env(BUILD_DIR)/edit/$top.def
set block [ord::get_db_block]
# the ECO's own layer limit where it has one, else the flow's
set eco_layers $signal_layers
if {[info exists ::env(ECO_ROUTING_LAYERS)] && $::env(ECO_ROUTING_LAYERS) ne ""} {
  set eco_layers $::env(ECO_ROUTING_LAYERS)
}
puts "eco route: signal layers $eco_layers"
set_routing_layers -signal $eco_layers -clock $eco_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set handle [open $::env(BUILD_DIR)/edit/nets.txt]
set eco_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "the edited layout has no net $name"
  }
  dict set eco_nets $name 1
}
close $handle

# every other net is held: its wires become special wires of a special net, which the routers treat as
# fixed metal, and the net is neither routed nor moved
set start [clock milliseconds]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts [format "eco route: %d nets held with %d shapes, %d nets to route, %.1f s" [llength $held] $boxes \
  [dict size $eco_nets] [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose
puts [format "eco route: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

set start [clock milliseconds]
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit [expr {round($detail_route_hours * 3600)}] \
  -verbose 1
puts [format "eco route: detailed route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
set violations [router_violations $::env(STAGE_DIR)/route_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "antenna violations: $antennas"

# no wire of the plan above the ECO's layer limit
set top_level [[[ord::get_db_tech] findLayer [lindex [split $eco_layers -] end]] getRoutingLevel]
set shape [odb::dbShape]
set high {}
dict for {name flag} $eco_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layers [expr {[$shape isVia] ? [list [[$shape getTechVia] getTopLayer]] : [list [$shape getTechLayer]]}]
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "$name [$layer getName]"
      }
    }
  }
}
if {[llength $high]} {
  error "the plan's nets have wire above [lindex [split $eco_layers -] end]: [lsort -unique $high]"
}

# the plan's nets that are still open
set unrouted {}
dict for {name flag} $eco_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# the held nets are let go without their wires, which the splice takes from the edited DEF; special
# wires of signal nets can hold shapes that DEF cannot write as paths
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

if {$violations != 0 || $antennas != 0 || [llength $unrouted]} {
  # the plan's pins at each violation and the held nets there; a pin under a held wire needs another
  # spare or pin, since the held wire may not move
  set handle [open $::env(STAGE_DIR)/route_check.rpt]
  set text [read $handle]
  close $handle
  set dbu [$block getDefUnits]
  set reach [expr {round(0.5 * $dbu)}]
  set file [open $::env(STAGE_DIR)/blocked.txt w]
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set held_names {}
    set pins {}
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      if {![dict exists $eco_nets $name]} {
        lappend held_names $name
        continue
      }
      foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        if {[$box xMin] - $reach <= $x2 * $dbu && $x1 * $dbu <= [$box xMax] + $reach
            && [$box yMin] - $reach <= $y2 * $dbu && $y1 * $dbu <= [$box yMax] + $reach} {
          lappend pins "$name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set line "$type on $layer at $x1 $y1: [expr {[llength $pins] ? [join $pins {, }] : {no pin of the plan}}];\
      held [expr {[llength $held_names] ? [join $held_names {, }] : {none}}]"
    puts $file $line
    puts "eco route: $line"
  }
  close $file
  write_def $::env(STAGE_DIR)/scratch_unclean.def
  error "the plan's nets leave $violations router violations and $antennas antenna violations, unrouted: {$unrouted}"
}
write_def $::env(STAGE_DIR)/scratch.def
