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

# timing repair after the tree, on estimates. The stages time on sign-off's views and on wire values
# fitted to its extraction, so setup is repaired to the release's 0.3 ns with 0.05 ns in hand; hold is
# repaired to a small margin only, since the clock balance after routing moves most arrivals again and
# the ECO repairs hold on the extraction
set setup_margin 0.35
set hold_margin 0.05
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
set route_hold_margin 0.05
set global_route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set detail_route_hours 1.0

# clock balance after routing, on the calibrated extraction at the slow corner: the cells that make up
# a delay, with their delay into one clock pin, the band below the latest leaf that every leaf is
# delayed into, and the offset left as it is; a band of 0.2 ns keeps the registers within 0.3 ns of
# their mean with room for the hold ECO and the other corners
set balance_delays {sg13g2_dlygate4sd3_1 0.61 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.15}
set balance_band 0.2
set balance_tolerance 0.06
set balance_rounds 3
# delay cells with their delay at the fast corner, for the line at the root of the scan enable tree
set scan_enable_delays {sg13g2_dlygate4sd3_1 0.27 sg13g2_dlygate4sd1_1 0.10}

# ECO on the routed database, in every mode, on the extraction that agrees with sign-off's within
# 0.1 ns of setup and 9 ps of hold on release 2.0's layout (Clock closure, Correlation)
set eco_modes {func shift mbist}
set eco_setup_margin 0.4
set eco_hold_margin 0.03
# the hold of the spi holding flops against spi_cs_n through the frame flops' clears, over the flow's
# extraction, which read tens of ps apart from sign-off's on those paths
set eco_clear_hold_margin 0.15
# loads and slews kept under their limits by as much, in percent, for the 12% more capacitance of
# sign-off's slow corner
set eco_cap_margin 30
set eco_slew_margin 10

# extraction, one file a corner with capacitance scaled as sign-off scales its own (1.12 at slow and
# 0.88 at fast), over the 2% that this extraction reads above sign-off's nominal on release 2.0's layout
set extraction_cap_scale {slow 1.098 typ 0.980 fast 0.863}

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
