source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_db $::env(BUILD_DIR)/place/$top.odb
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# clock nets from each clock pad through the test muxes and clock gates to the registers
set passing {sg13g2_mux2_* sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set clock_nets {}
set pending {}
foreach clock {clk tuner_bclk spi_sclk} {
  lappend pending [input_pad_net $clock]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net in $clock_nets} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    foreach pattern $passing {
      if {[string match $pattern [[$inst getMaster] getName]] && [output_of $inst] ne "NULL"} {
        lappend pending [output_of $inst]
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

clock_tree_synthesis -clk_nets [lmap net $clock_nets {$net getName}] -sink_clustering_size $clock_cluster \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# each memory clock pin goes onto the nearest leaf of its own tree that has room
foreach item $memory_pins {
  lassign $item iterm root
  lassign [hang_on_leaf $iterm [tree_leaves [$block findNet $root]] $clock_fanout] leaf distance
  puts [format "memory pin %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] $distance]
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_latency > $::env(STAGE_DIR)/clock_latency.txt

# repair at both corners: setup at the slow one, hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
file copy -force $::env(BUILD_DIR)/place/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
