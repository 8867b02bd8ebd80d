place_baseline
==============

First layout of the full chip with the core RTL, on a netlist of 50,944 standard cells
(638,681 um2). The outline came out at a 2,017.44 x 2,018.52 um core and a 2,862 um die.
Global placement was not timing driven, and the chains began with the small clock trees.

Worst endpoints by group, slow corner, 5% derates, ideal clocks::

  u_core.u_postproc.u_channel_est.reference_positive$_DFFE_PP_/D    -2.58 (clk)
  sb_data[12] (output)                                               -3.29 (sb_clk)
  u_core.u_tuner_rx.shift_b_i[14]$_DFF_PP0_/SCD                      -2.88 (tuner_bclk)
  u_core.u_tuner_rx.word_b[20]$_DFFE_PP0P_/D                         -1.69 (tuner_bclk)
  u_core.u_postproc.sb_count[5]$_DFFE_PP0P_/RESET_B                  -0.42 (recovery)

Diagnosis
---------

* The SCD miss starts at lockup latch ``scan_lockup_0_0``, clocked by spi_sclk, and ends on a
  tuner_bclk flip-flop. Chain 0 held the spi and the tuner trees one after the other, so the
  chain made a path between two clocks that the constraints never relate.
* The channel estimator path has about 45 cell levels, and three of its nets carry 0.12 to
  0.23 pF, so both logic depth and placement spread it.
* sb_data and sb_valid are timed against an ideal sb_clk. The forwarded clock leaves through its
  own 16 mA pad into 5 pF (about 4.8 ns), which the capture edge only gets once clocks are
  propagated, so this miss is not judged before the clock tree.
* The tuner inputs have 4.2 ns from the 45% input delay to the capturing edge, less 2.52 ns of
  uncertainty, and tuner_b_ws fans out through an or2 to eight enables before its register.

Fixes that followed
-------------------

The chain order (chain_order), the west pad order (west_pad_order), timing-driven global
placement (timing_driven) and the channel blockages (channel_blockage). The channel estimator
depth and the tuner input window are left to the RTL and the constraints.
