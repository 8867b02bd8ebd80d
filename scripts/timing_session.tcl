# one mode at one corner on the flat layout, as CHECK_* in the environment give them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# a gate-level netlist stands in for a layout in the checks' own tests
if {[file extension $::env(CHECK_LAYOUT)] eq ".v"} {
  read_verilog $::env(CHECK_LAYOUT)
  link_design iboc_chip
} else {
  read_def $::env(CHECK_LAYOUT)
}
set_thread_count $::env(CHECK_THREADS)

# the constraints propagate the clocks once a tree is built
set ::env(TIMING_MODE) $::env(CHECK_MODE)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|does nothing} $messages]} {
  error "the constraints name objects that the layout does not have"
}
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics after the constraints: a load that the constraints set after the parasitics is
# timed without them
set parasitics none
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics $::env(CHECK_SPEF)
}
