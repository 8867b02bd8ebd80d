source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl
read_db $::env(BUILD_DIR)/pdn/$top.odb
read_constraints $::env(SDC_FILE)
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers

# scan flip-flops before placement, so that they are placed at their own size
set pairs {}
foreach {plain scan} $scan_flops {
  dict set pairs $plain $scan
}
scan_swap $pairs pad_*_scan_en
global_connect

# buffers chosen without places only lengthen wires; repair puts back what the placed wires need,
# and placement weights the nets of the worst paths
remove_buffers
global_placement -density $place_density -routability_driven -timing_driven

# chains by location, then the latches and ties they added get supplies
scan_stitch $scan_chains $lockup_latch $tie_high $sync_first_stage $scan_chain_end $::env(STAGE_DIR)/scan_chains.txt
global_connect

source flow/checks.tcl

write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
write_verilog $::env(STAGE_DIR)/$top.v
