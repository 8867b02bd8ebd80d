source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/start/$top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
source $::env(ECO_CHANGE)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the register whose next state changes
set register_net [$block findNet $eco_register]
if {$register_net eq "NULL" || [$register_net getFirstOutput] eq "NULL"} {
  error "no register drives $eco_register"
}
set register [[$register_net getFirstOutput] getInst]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict exists $registers [$register getName]]} {
  error "[$register getName], the driver of $eco_register, is not a register"
}

# its input cone, back to registers, memories, pads and ports
set cone [dict create]
set pending [list [$register findITerm $eco_register_pin]]
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $cone $name] || [dict exists $registers $name]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict set cone $name 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend pending $input
    }
  }
}
puts "metal eco: input cone of [$register getName] holds [dict size $cone] cells"

# the signal and its buffered copies, and the pins of the cone that read them
set signal [$block findNet $eco_signal]
if {$signal eq "NULL"} {
  error "no net $eco_signal"
}
set copies [list $signal]
set loads {}
for {set index 0} {$index < [llength $copies]} {incr index} {
  set net [lindex $copies $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
        }
      }
    } elseif {[dict exists $cone [$inst getName]]} {
      lappend loads $iterm
    }
  }
}
if {![llength $loads]} {
  error "$eco_signal reaches no cell in the input cone of [$register getName]"
}
set source_nets [lsort -unique [lmap iterm $loads {$iterm getNet}]]
if {[llength $source_nets] != 1} {
  error "the cone reads $eco_signal from [llength $source_nets] nets; the change takes one"
}
set source [lindex $source_nets 0]
foreach iterm $loads {
  puts "metal eco: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$source getName]"
}

# the free spare nearest to the driver and the loads; a spare is free while its output is unconnected
set driver_place [center [[$source getFirstOutput] getInst]]
set best ""
set best_cost 1e18
foreach inst [$block getInsts] {
  if {![string match "spare_*" [$inst getName]]} continue
  if {[lsearch -exact $eco_spare_masters [[$inst getMaster] getName]] < 0} continue
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  set place [center $inst]
  set reach 0
  foreach iterm $loads {
    set reach [expr {max($reach, [distance $place [center [$iterm getInst]]])}]
  }
  set cost [expr {[distance $driver_place $place] + $reach}]
  if {$cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}
if {$best eq ""} {
  error "no free spare of $eco_spare_masters is left"
}
set spare $best
set dbu [$block getDefUnits]
lassign [$spare getLocation] x y
puts [format "metal eco: spare %s (%s) at %.2f %.2f um, %.1f um of path" [$spare getName] \
  [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$best_cost / double($dbu)}]]

# the edit; the spare's input leaves its tie cell
global_route -start_incremental

set inputs {}
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    lappend inputs $iterm
  }
}
if {[llength $inputs] != 1} {
  error "spare [$spare getName] has [llength $inputs] inputs; the change takes one"
}
set input [lindex $inputs 0]
set tie [$input getNet]
$spare setDoNotTouch 0
$input disconnect
$input connect $source
set net [odb::dbNet_create $block $eco_net]
if {$net eq "NULL"} {
  error "net $eco_net exists already"
}
$net setSigType SIGNAL
[output_iterm $spare] connect $net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
$spare setDoNotTouch 1
if {$tie ne "NULL" && [llength [$tie getITerms]] < 2} {
  error "tie net [$tie getName] is left without a load"
}

# the touched nets lose their wires and are routed again
set touched [list $source $net]
if {$tie ne "NULL"} {
  lappend touched $tie
}
set file [open $::env(STAGE_DIR)/touched_nets.txt w]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file [$touched_net getName]
}
close $file

global_route -end_incremental

set file [open $::env(STAGE_DIR)/edit.txt w]
puts $file "register [$register getName]"
puts $file "signal [$source getName]"
puts $file "spare [$spare getName] [[$spare getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
puts $file "tie [expr {$tie eq "NULL" ? "none" : [$tie getName]}]"
puts $file "net [$net getName]"
foreach iterm $loads {
  puts $file "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $file

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
