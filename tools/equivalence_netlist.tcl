read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# bond pads, pad fillers and corners hold no logic and have no timing view
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER COVER_BUMP PAD_SPACER} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FULL)

# the copy for the check has no scan output ports, and the pads that drove them are tied low again
# as in the RTL, because a pad is compared at its pins and the chain tails would differ there
set ground [$block findNet VSS]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set net [$port getNet]
  odb::dbBTerm_destroy $port
  foreach pin [$net getITerms] {
    set pad [$pin getInst]
    if {[[$pad getMaster] getType] ne "PAD_OUTPUT"} continue
    set input [$pad findITerm c2p]
    $input disconnect
    $input connect $ground
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_SCANLESS)
