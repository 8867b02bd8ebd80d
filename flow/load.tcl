read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(STDCELL_LIB_SLOW)
read_liberty $::env(IO_LIB_SLOW)
foreach lib $::env(SRAM_LIBS_SLOW) {
  read_liberty $lib
}
set_thread_count $threads

# constraints must match what they name
proc read_constraints {file} {
  sta::redirect_string_begin
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "constraints in $file name objects that do not exist"
  }
}
