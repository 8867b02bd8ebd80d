source flow/settings.tcl
source flow/load.tcl
read_db $::env(BUILD_DIR)/place/$top.odb
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# global routing only to judge the placement; the routed database is not kept
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion
