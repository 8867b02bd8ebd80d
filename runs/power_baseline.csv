figure,symbol,idle,busy
window_ns,2901657.6000,2662913.6000,238744.0000
power_mw,23.8922,23.2781,44.3368
clock_mw,6.7389,6.7388,6.7392
sequential_mw,14.3060,14.3507,15.1993
combinational_mw,0.6793,0.1924,6.1199
macro_mw,0.1899,0.0092,14.4001
pad_mw,1.9781,1.9870,1.8784
leakage_mw,0.0142,0.0142,0.0142
unit clock tree,6.7382,6.7382,6.7385
unit logic named by synthesis,0.6777,0.1908,6.1183
unit u_fft,3.0235,2.9974,3.9157
unit u_postproc,3.7537,3.7904,3.5911
unit twiddle,0.1808,0.1445,3.3984
unit xf1,0.1798,0.1441,2.9422
unit xf0,0.1786,0.1432,2.9360
unit xf3,0.1786,0.1442,2.9269
unit xf2,0.1770,0.1430,2.9208
unit u_front_end,2.3426,2.3514,2.3509
unit pads,1.9781,1.9870,1.8784
unit u_port,0.5951,0.5939,0.6083
unit u_regs,0.5775,0.5833,0.5815
unit u_sequencer,0.5801,0.5829,0.5775
unit spares and decap,0.5617,0.5617,0.5617
unit state_b_lo,0.2884,0.2873,0.3046
unit state_b_up,0.2883,0.2872,0.3043
unit state_a_lo,0.2868,0.2868,0.3019
unit state_a_up,0.2849,0.2868,0.2907
unit u_mbist,0.2644,0.2642,0.2664
unit cap_a0,0.1397,0.1453,0.1640
unit cap_a1,0.1415,0.1460,0.1605
unit cap_b1,0.1455,0.1470,0.1478
unit cap_b0,0.1436,0.1467,0.1377
unit softbit_buf,0.0730,0.0723,0.0995
unit u_tuner_rx,0.0884,0.0884,0.0884
unit u_clk_reset_sync,0.0091,0.0091,0.0091
unit u_bist_en_sync,0.0090,0.0090,0.0090
unit core top,0.0045,0.0045,0.0045
unit u_tuner_reset_sync,0.0010,0.0010,0.0010
unit u_tuner_clk_mux,0.0006,0.0006,0.0006
unit u_spi_slave,0.0001,0.0000,0.0005
unit u_spi_clk_mux,0.0000,0.0000,0.0000
unit u_tuner_request_mux,0.0000,0.0000,0.0000
unit u_datapath_reset_mux,0.0000,0.0000,0.0000
unit u_tuner_reset_mux,0.0000,0.0000,0.0000
unit u_chip_reset_mux,0.0000,0.0000,0.0000
