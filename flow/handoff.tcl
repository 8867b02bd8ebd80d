source flow/settings.tcl
source flow/backend_settings.tcl
source flow/backend_load.tcl
read_def $::env(HANDOFF_DEF)
set out $::env(HANDOFF_DIR)

# netlists
write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_power.v

# abstract; every layer in use is blocked over the die, so only the bond pad pins stay open
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# parasitics with the kit's rules, which describe the typical process alone
extract_routed
write_spef $out/${top}_typ_1p20V_25C.spef
