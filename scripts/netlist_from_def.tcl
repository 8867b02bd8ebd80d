# a scratch session on the layout's DEF, since the layout database is not readable here
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances from $::env(CHECK_DEF)"
