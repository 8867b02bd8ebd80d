figure,symbol,idle,busy
window_ns,2901657.6000,2662913.6000,238744.0000
power_mw,6.5830,5.0251,35.4448
clock_mw,2.3455,2.0227,5.9456
sequential_mw,1.3519,0.8297,6.4606
combinational_mw,0.7183,0.1768,6.7644
macro_mw,0.1895,0.0091,14.3960
pad_mw,1.9778,1.9868,1.8782
leakage_mw,0.0153,0.0153,0.0153
unit logic named by synthesis,0.8864,0.3449,6.9325
unit clock tree,2.1359,1.8161,5.7032
unit u_fft,0.3535,0.0007,3.6519
unit twiddle,0.0577,0.0063,3.4006
unit xf0,0.0543,0.0064,2.9081
unit xf3,0.0537,0.0065,2.8993
unit xf1,0.0531,0.0065,2.8932
unit xf2,0.0527,0.0065,2.8894
unit pads,1.9778,1.9868,1.8782
unit u_sequencer,0.0481,0.0001,0.5795
unit u_front_end,0.5672,0.5705,0.5649
unit u_postproc,0.0426,0.0006,0.4812
unit spares and decap,0.0326,0.0227,0.1426
unit u_tuner_rx,0.0878,0.0878,0.0878
unit state_a_lo,0.0097,0.0065,0.0480
unit u_port,0.0407,0.0403,0.0460
unit softbit_buf,0.0075,0.0063,0.0383
unit state_a_up,0.0086,0.0065,0.0352
unit cap_b1,0.0094,0.0076,0.0344
unit cap_a0,0.0093,0.0078,0.0334
unit cap_b0,0.0091,0.0076,0.0323
unit state_b_up,0.0083,0.0065,0.0318
unit state_b_lo,0.0083,0.0065,0.0315
unit cap_a1,0.0090,0.0077,0.0307
unit u_regs,0.0280,0.0287,0.0277
unit u_clk_reset_sync,0.0091,0.0091,0.0091
unit u_bist_en_sync,0.0089,0.0089,0.0089
unit u_sequencer_clock_gate,0.0021,0.0016,0.0085
unit u_fft_clock_gate,0.0019,0.0016,0.0060
unit core top,0.0046,0.0046,0.0046
unit u_post_clock_gate,0.0016,0.0016,0.0021
unit u_mbist_clock_gate,0.0016,0.0016,0.0016
unit u_tuner_reset_sync,0.0010,0.0010,0.0010
unit u_tuner_clk_mux,0.0006,0.0006,0.0006
unit u_spi_slave,0.0001,0.0000,0.0005
unit u_mbist,0.0001,0.0000,0.0002
unit u_spi_clk_mux,0.0000,0.0000,0.0000
unit u_chip_reset_mux,0.0000,0.0000,0.0000
unit u_tuner_request_mux,0.0000,0.0000,0.0000
unit u_datapath_reset_mux,0.0000,0.0000,0.0000
unit u_tuner_reset_mux,0.0000,0.0000,0.0000
