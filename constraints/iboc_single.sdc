# tuner A alone; the rest is shared with the two-branch chip
set tuner_ports {tuner_a_ws tuner_a_i tuner_a_q}
source [file join [file dirname [info script]] iboc.sdc]
