# STATUS bit 1 reads idle: the sequencer's busy flag reaches the read multiplexer of rd_data[1]
# through a spare inverter, and its other loads keep the true polarity
set eco_register {u_core.u_regs.rd_data[1]}
set eco_register_pin D
set eco_signal u_core.u_sequencer.busy
set eco_spare_masters {sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}
set eco_net eco_status_idle
