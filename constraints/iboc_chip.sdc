# both tuners; the rest is shared with the single-tuner derivative
set tuner_ports {tuner_a_ws tuner_a_i tuner_a_q tuner_b_ws tuner_b_i tuner_b_q}
source [file join [file dirname [info script]] iboc.sdc]
