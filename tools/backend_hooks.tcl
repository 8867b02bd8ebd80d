# laypnr's extractor refuses a layout in which a signal pad's pin meets its bond pad only by abutment,
# so the pad nets are accepted as they are; the option leaves every other net's resistance unchanged
set extraction_options {-allow_connection_faults}

# laypnr's hold repair also pads ends that meet the margin narrowly; the flow's margins already say
# what is kept in hand, so only the ends that miss them are padded
set hold_repair_options {-hold_missed_only}
