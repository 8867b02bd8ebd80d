# ECO on the routed database: the last timing, electrical and antenna violations, repaired on the
# extracted wires in every mode at every corner, with only the touched nets routed again
source flow/settings.tcl
source flow/backend_settings.tcl
set layout_corners {slow typ fast}
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/clock_balance/$top.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the typical views count too, for the limits that only they set (the pads' input slew, the clock slew)
set libraries(slow) [concat $::env(STDCELL_LIB_SLOW) $::env(IO_LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
set libraries(typ) [concat $::env(STDCELL_LIB_TYP) $::env(IO_LIB_TYP) $::env(SRAM_LIBS_TYP)]
set libraries(fast) [concat $::env(STDCELL_LIB_FAST) $::env(IO_LIB_FAST) $::env(SRAM_LIBS_FAST)]

# each mode's constraints, from the one SDC with its mode variable, in a timing mode of its own
foreach mode $eco_modes {
  set ::env(TIMING_MODE) $mode
  sta::redirect_string_begin
  read_sdc -mode $mode $::env(SDC_FILE)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints of mode $mode name objects that do not exist"
  }
}
source $::env(RC_TCL)

# a scene for each mode and corner, each timed on the parasitics extracted from the routes
proc time_on_extraction {name} {
  write_corner_spefs $::env(STAGE_DIR)/$name {slow typ fast}
  foreach corner {slow typ fast} {
    read_spef -name ${name}_$corner $::env(STAGE_DIR)/${name}_$corner.spef
    foreach mode $::eco_modes {
      define_scene ${mode}_$corner -mode $mode -liberty $::libraries($corner) -spef ${name}_$corner
    }
  }
}
time_on_extraction before

proc report_scenes {label} {
  foreach mode $::eco_modes {
    foreach corner {slow typ fast} {
      set scene ${mode}_$corner
      puts [format "%s %-12s setup %8.3f hold %8.3f" $label $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
}
report_scenes before
report_check_types -max_slew -max_capacitance -violators

# where each instance stood before the repairs, and the nets on its pins
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}

# the clock trees stay as balanced: every cell on them and every clocked cell keeps its size and place,
# and no clock net is buffered or routed again
lassign [clock_network] clock_nets clock_cells
foreach net $clock_nets {
  $net setDoNotTouch 1
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "eco: [llength $clock_nets] clock nets and [llength $clock_cells] cells on them held"

global_route -start_incremental

# limits first, then setup with a margin for the sign-off extraction's slower corner, then hold
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# a setup repair that costs hold slack is taken back, and before the hold repair every path that
# shift mode's scan data shares has a hold miss; setup is therefore repaired once more with hold met
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# spi_cs_n rising just after a frame's last edge clears the spi frame flops, and the clear reaches the
# holding flops through the flops' clear arcs, which the timer follows only while they are enabled, so
# their hold against spi_cs_n is repaired once more with the arcs on, to a margin of its own. Only the
# frame flops' clear arcs are followed: through every other register's clear the timer finds setup
# and hold misses on asynchronous reset paths, and the setup sizing inside the hold repair would act
# on them and on the clock paths behind them.
set frame_pattern {^u_core\.u_spi_slave\.(bit_count|frame_done|shift|read_frame|frame_addr)(\[|\$)}
set other_clears {}
foreach inst [$block getInsts] {
  if {[$inst findITerm RESET_B] ne "NULL" && [$inst findITerm Q] ne "NULL"
      && ![regexp $frame_pattern [$inst getName]]} {
    lappend other_clears [get_cells [$inst getName]]
  }
}
puts "eco: clear arcs of [llength $other_clears] registers left off for the spi frame's hold repair"
foreach mode $eco_modes {
  set_mode $mode
  set_disable_timing -from RESET_B -to Q $other_clears
}
set sta_preset_clear_arcs_enabled 1
repair_timing -hold -hold_margin $eco_clear_hold_margin {*}$hold_repair_options
set sta_preset_clear_arcs_enabled 0
foreach mode $eco_modes {
  set_mode $mode
  unset_disable_timing -from RESET_B -to Q $other_clears
}
# commands go back to the first mode, which the first constraints read took over from the default
set_mode [lindex $eco_modes 0]

# every memory's mask pins hang on one tie net, which repair buffers into a tree; a weak leaf of that
# tree that drives more than the fanout limit beside a macro, where repair cannot split the net, is
# sized up in place instead (the derivative's cap_a0 had an inv_1 on 20 mask pins, 0.16 ns over its
# slew limit at slow)
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match {A_*BM*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads 0
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "NULL" || $loads <= $clock_fanout} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_(?:inv|buf))_[12]$} $master -> kind]} continue
    $driver swapMaster [[ord::get_db] findMaster ${kind}_8]
    puts "eco: $master [$driver getName] on [$net getName] with $loads loads sized to ${kind}_8"
    incr sized
  }
}
puts "eco: $sized mask tie leaves sized up"

# an antenna diode beside each memory or cell pin that the open checker finds over its ratio
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
if {[file exists $::env(ANTENNA_REPORT)]} {
  set net ""
  set pin ""
  set handle [open $::env(ANTENNA_REPORT)]
  set violated {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      lappend violated [list $net $pin]
    }
  }
  close $handle
  foreach pair [lsort -unique $violated] {
    lassign $pair net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name at $pin_name, which the layout does not hold"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set diode [odb::dbInst_create $block $diode_master ANTENNA_ECO_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
} else {
  error "no antenna report at $::env(ANTENNA_REPORT)"
}
puts "eco: $diodes antenna diodes"

foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins were added, removed, resized or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
  if {[dict exists $before $name]} {
    lappend touched {*}[lindex [dict get $before $name] 3]
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend touched {*}[lindex $record 3]
  }
}
set rewired 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $rewired nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -droute_time_limit [expr {round($detail_route_hours * 3600)}] \
  -verbose 1
set violations [router_violations $::env(STAGE_DIR)/route_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
puts "antenna violations: $antennas"
if {$violations != 0 || $antennas != 0} {
  write_db $::env(STAGE_DIR)/${top}_unclean.odb
  write_def $::env(STAGE_DIR)/${top}_unclean.def
  error "the ECO's routing leaves $violations violations and $antennas antenna violations"
}
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/clock_balance/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt

# timing on the new wires, in every scene
time_on_extraction after
report_scenes after
report_check_types -max_slew -max_capacitance -violators
