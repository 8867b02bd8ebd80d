read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
if {![llength $::env(HANDOFF_LIBS)]} {
  error "no Liberty views given"
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

# the mode's constraints behind the clock tree, as sign-off reads them
set ::env(TIMING_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
