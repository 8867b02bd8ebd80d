source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/start/$top.odb
set block [ord::get_db_block]
source $::env(ECO_PLAN)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "plan names instance $name, which the layout lacks"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc place_um {inst} {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "%.2f %.2f %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# the pins of a net, as instance/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# the pin changes of the plan, checked before anything is changed
set changes {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {![regexp {^spare_[0-9]+_[0-9]+$} $name]} {
    error "$name is no spare cell"
  }
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], the plan expects $master"
  }
  foreach {pin net_name} $pins {
    set iterm [find_iterm $inst $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$name/$pin drives [[$iterm getNet] getName] already; the spare is in use"
    }
    lappend changes [list $iterm $net_name]
  }
}
foreach entry $eco_moves {
  lassign $entry name pin net_name
  set iterm [find_iterm [find_inst $name] $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "$name/$pin is unconnected, so there is nothing to move"
  }
  lappend changes [list $iterm $net_name]
}
set pins_seen [dict create]
foreach change $changes {
  lassign $change iterm net_name
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $pins_seen $key]} {
    error "plan changes pin $key twice"
  }
  dict set pins_seen $key 1
}

# every net that a change can touch, with its pins before
set before [dict create]
foreach change $changes {
  lassign $change iterm net_name
  foreach net [list [$iterm getNet] [$block findNet $net_name]] {
    if {$net ne "NULL" && ![dict exists $before [$net getName]]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
}

# the edit; dont_touch is lifted for the change and set again
set created {}
foreach change $changes {
  lassign $change iterm net_name
  set inst [$iterm getInst]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  if {[$net isSpecial]} {
    error "$net_name is a special net"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# nets whose pins changed, which must be the plan's list exactly
set changed {}
foreach net_name [lsort -unique [concat [dict keys $before] $created]] {
  set net [$block findNet $net_name]
  set pins_before [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : {}}]
  if {[net_pins $net] ne $pins_before} {
    lappend changed $net_name
  }
}
set changed [lsort $changed]
# the plan may write names as the netlist does, without the escapes of the database
set planned {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_nets names $name, which is no net of the edited layout"
  }
  lappend planned [$net getName]
}
set planned [lsort -unique $planned]
set missing {}
foreach name $changed {
  if {$name ni $planned} {
    lappend missing $name
  }
}
set extra {}
foreach name $planned {
  if {$name ni $changed} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  error "changed nets differ from eco_nets: changed but not listed {$missing}, listed but unchanged {$extra}"
}

# a load left without a driver is an error; a driver left without a load, such as a tie cell, is told
foreach net_name $changed {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set ports [llength [$net getBTerms]]
  if {$drivers + $ports == 0 && $loads > 0} {
    error "$net_name has loads but no driver"
  }
  if {$loads + $ports == 0} {
    puts "eco edit: warning: $net_name has no load"
  }
}

# the changed nets lose their wires, and only they are routed again
set file [open $::env(STAGE_DIR)/nets.txt w]
foreach net_name $changed {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getSWires]]} {
    error "$net_name has special wires"
  }
  puts $file $net_name
}
close $file

# where the cells stand, and what drives the nets that they tap
set file [open $::env(STAGE_DIR)/edit.txt w]
foreach entry $eco_cells {
  lassign $entry name master pins
  set line "cell $name $master [place_um [$block findInst $name]]"
  puts $file $line
  puts "eco edit: $line"
}
foreach entry $eco_moves {
  lassign $entry name pin net_name
  set line "move $name/$pin [[[$block findInst $name] getMaster] getName] [place_um [$block findInst $name]] to $net_name"
  puts $file $line
  puts "eco edit: $line"
}
foreach net_name $changed {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set source [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "none"}]
  } else {
    set inst [$driver getInst]
    set source "[$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] [place_um $inst]"
  }
  set kind [expr {$net_name in $created ? "new" : "net"}]
  set line "$kind $net_name driver $source pins [llength [$net getITerms]]"
  puts $file $line
  puts "eco edit: $line"
}
close $file

# dont_touch is not part of DEF, and the routed database is read back from DEF
set file [open $::env(STAGE_DIR)/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
