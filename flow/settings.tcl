# shared
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "iboc_chip"}]
set threads $::env(THREADS)
set site CoreSite
set site_width 0.48
set row_height 3.78
set signal_layers Metal1-Metal5

# floorplan outline; the core side frozen at RTL freeze replaces the derivation from the netlist
set utilization 0.56
set frozen_core_side 1939.96
set frozen_die_side ""
set frozen_core_width ""
set frozen_core_height ""
set ring_space 100.0
set io_cell_depth 180.0
set bond_pad_size 70.0
set signal_port_layer Metal5
set seal_space 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macro strips
set band_halo 20.0
set macro_gap 5.04
set strip_gap 3.78
set east_channel_min 250.0
set channel_density 50
set south_band_units {u_core.u_postproc u_core.u_port}
set north_band_units {u_core.u_front_end u_core.u_fft u_core.u_tuner_rx u_core.u_spi_slave u_core.u_regs u_core.u_sequencer}

# power grid
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 10.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 75.6
set macro_stripe_width 2.0
set macro_stripe_pitch 20.16

# placement
set place_density 0.62
set scan_chains 6
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi
set sync_first_stage {*.stage1$*}
set scan_chain_end {u_core.u_regs.*}

# cells that pass a clock from this input to their output; a flip-flop's root clock is traced back
# through them, and through the test clock muxes' functional input
set clock_passing {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK sg13g2_mux2_* A0}

# registers of a clock gate that serves one side of the middle macro strip are placed on that side,
# so that no gated tree crosses the strip
set middle_strip_macros {u_core.xf* u_core.state_a_*}
set clock_gate_sides {
  u_core.u_fft_north_clock_gate north
  u_core.u_fft_south_clock_gate south
  u_core.u_post_north_clock_gate north
  u_core.u_post_south_clock_gate south
}
set clock_gate_rounds 3

# a clock gate placed further than this from the centroid of its registers is moved onto it
set clock_gates {sg13g2_slgcp_* sg13g2_lgcp_*}
set clock_gate_reach 40.0

# placed timing
set ocv_derate 0.05

# congestion at placement
set layer_adjustment 0.3

# the derivative's own outline, strips and pads
if {$top ne "iboc_chip"} {
  source flow/settings_$top.tcl
}
