# clock tree
set clock_fanout 8
# one pin of every leaf stays free for a memory clock pin nearby
set clock_cluster 7
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.2
# a memory behind a gated wrapper gets a leaf buffer of its own
set memory_clock_buffer sg13g2_buf_4

# test clock lines from the clock pad to the test clock muxes, repeated and then delayed until the
# tuner and spi registers are clocked with the core registers in shift
set test_clock_muxes {u_core.u_*_clk_mux.mux}
set test_clock_pin A1
set test_clock_repeater sg13g2_buf_16
set test_clock_spacing 600.0
# arrival along a repeated line, ns per mm at the slow corner, as measured on the first such lines
set test_clock_rate 0.65
set test_clock_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set test_clock_tolerance 0.03

# timing repair after the tree; reads from the memories need the wider hold margin
set setup_margin 0.0
set hold_margin 0.1
set scan_enable_fanout 8

# decap and spare cells
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.05
set spare_pitch 250.0
set spare_reach 200.0
set spare_share 0.012
set spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_and2_1 sg13g2_xor2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flops_per_cluster 2
set spare_clock_pin CLK
# a spare flip-flop further than this from its clock leaf has that leaf driven by a stronger buffer
set spare_clock_reach 30.0
set spare_leaf_buffer sg13g2_buf_8
set tie_low sg13g2_tielo
set tie_fanout 8

# routing
# wires grow from global to detailed routing, so hold is repaired with more in hand there
set route_hold_margin 0.15
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set detail_route_hours 1.0

# ECO on the routed database, in every mode; sign-off's slow corner takes 12% more wire capacitance
# than the extraction here, which cost up to 0.11 ns on the worst path of the first full pass
set eco_modes {func shift mbist}
set eco_setup_margin 0.4
set eco_hold_margin 0.08
# loads and slews kept under their limits by as much, in percent, for the same 12%
set eco_cap_margin 30
set eco_slew_margin 10

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
