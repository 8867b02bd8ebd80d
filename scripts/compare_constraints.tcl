# one top's constraints in one mode, written back as OpenROAD reads them, for a comparison of two sources
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(TOP)

set ::env(TIMING_MODE) $::env(COMPARE_MODE)
if {$::env(COMPARE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(COMPARE_SDC)
write_sdc -no_timestamp -digits 4 $::env(COMPARE_OUT)
