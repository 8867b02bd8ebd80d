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

# parasitics with the kit's rules, which describe the typical process alone; max and min RC are
# taken as sign-off takes them, by capacitance scaled at each corner
write_corner_spefs $out/work/extracted {slow typ fast}
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  file rename -force $out/work/extracted_$corner.spef $out/${top}_$name.spef
}
file delete $out/work/extracted.spef
