set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# pad cells are only instantiated, never chosen
set_dont_use {sg13g2_IOPad* sg13g2_antennanp sg13g2_sighold sg13g2_decap_* sg13g2_fill_*}

# registers stay as written so that the RTL check and equivalence can pair them, and memories stay
# even where only the test reads them
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -effort high -goal balanced -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format end > $out/paths_end.txt
report_checks -path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist -flat $out/$::env(TOP).v
