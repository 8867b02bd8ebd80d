test_clock_mux
==============

Two builds, r4 and r5, from the release build's placed database (commit de50582 with an
uncommitted change to ``flow/cts.tcl``), through the clock tree, routing and the ECO stage. Neither
was kept; the change was taken back and the miss stays in ``signoff/pending`` as port_skew_shift.

The miss
--------

The project's port-skew script on the release layout, with sign-off's parasitics::

  shift  slow_1p08V_125C  clk  3341  2.238  1.263  0.300  u_core.u_tuner_rx.word_a[31]
  shift  typ_1p20V_25C    clk  3341  1.427  0.824  0.300  u_core.u_tuner_rx.word_a[31]
  shift  fast_1p32V_m40C  clk  3341  0.957  0.579  0.300  u_core.u_tuner_rx.word_b[11]

In shift every flip-flop takes scan_en, so all 3,341 are port registers. The tuner and SPI
flip-flops are clocked through the test clock muxes, whose clk input the tree builder put on a
leaf of the clk tree (clknet_leaf_357 and clknet_leaf_383), so that those domains' own trees come
on top of the whole clk tree. Sign-off's clocks check passes in shift (27 of 27).

The attempt
-----------

After the tree, each mux's clk input was moved to the net of the clk tree whose arrival, with the
mux (0.24 ns) and the domain's own tree after it (1.214 ns for the tuner, 0.684 ns for SPI), came
nearest the mean arrival at the clk registers (2.232 ns, slow corner, placement estimate).

* r4, nets chosen by arrival alone: the tuner mux went onto the clk root net (0.617 ns against a
  target of 0.776), the SPI mux onto clknet_2_0_0 (1.170 against 1.324). The shift-mode spread
  fell from 1.263 ns to 0.093 ns (after the ECO, estimated wires). But the route stage's worst
  setup path (the transform's bank read into the butterfly sum, u_core.u_fft.carried[12]) went
  from -0.470 to -1.079 ns, and the ECO ended at +0.022 ns instead of +0.212, with 711 hold
  buffers instead of 668: the root net had taken a wire across the die to the tuner mux.
* r5, with each micrometre of wire counted as a picosecond and the root net left alone: the
  nearest early nets lie far from the tuner mux, which went onto a net at 1.703 ns against its
  target of 0.776, so that the tuner domain would still be some 0.9 ns late. The run was stopped
  after the clock tree.

What would close it
-------------------

A test-mode clock path of its own: the clk input of each test clock mux taken from the clk root
through a delay line placed beside the mux and sized to the domain's tree, or the muxes placed
near the clk root. Neither was tried.
