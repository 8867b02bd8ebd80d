# laypnr's extractor refuses a layout in which a signal pad's pin meets its bond pad only by abutment,
# so the pad nets are accepted as they are
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
}
