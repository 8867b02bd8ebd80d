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

The third attempt: test clock lines
------------------------------------

Build ``tm`` (commits 0d6ddf4 to 35e66e1, ``make gds BUILD=build/tm THREADS=8``) designed the test-mode
clock path instead of leaving it to the tree builder.

Reading the trees first showed why the tuner and SPI trees were so deep. Each held one far sink, the
lockup latch of its scan chain, which the stitching had placed beside the next flip-flop of the chain
in band S (``scan_lockup_0_0`` at 2,095, 461 um, and ``scan_lockup_1_1`` at 1,241, 858 um), so that
each small tree was built across the die and balanced to it. The latches now stand beside the
flip-flop that launches into them, on its tree, and the trees' mean latency from the mux output fell
from 1.214 to 0.609 ns (tuner) and from 0.684 to 0.434 ns (SPI).

The muxes' clk input is taken off clk before the tree is built. After the tree, each mux gets a line
of its own: the target is the clk registers' mean arrival less the domain tree and the mux, the line
starts on the clk pad's net or on the clk tree net whose arrival leaves room for it, it is repeated by
``sg13g2_buf_16`` cells at most 600 um apart, and delay cells are added in front of the mux until the
target is reached within 30 ps. From the cts log (slow corner, placement estimates)::

  clk: 3132 registers, mean arrival 2.130 ns
  test clock u_spi_clk_mux: 68 sinks, tree 0.434 ns, mux 0.279 ns, target 1.417 ns at the mux, line 1.422 ns, 0 delay cells give 1.422 ns
  test clock u_tuner_clk_mux: 143 sinks, tree 0.609 ns, mux 0.215 ns, target 1.305 ns at the mux, line 0.979 ns, 1 delay cells give 1.286 ns

The SPI line starts on ``clknet_1_0_0``, the first level of the clk tree, and the tuner line on the
clk pad's net.

Three faults were met on the way and mended in the same commits. The lines' nets first carried the
names of their repeaters, and the parasitics file wrote them under the instances' index, so that
sign-off found them without parasitics. The spare-cell stage took a line for a clock leaf and tried to
hang a spare flip-flop on it. And the ECO's first setup pass was taken back wherever it cost hold on
paths that shift mode's hold repair had yet to mend, which left the scan outputs' func paths at
-0.71 ns; setup is now repaired once more after hold.

Result
------

The project's port-skew script on build ``tm``, with sign-off's parasitics of that build (``make
port-skew``)::

  shift  slow_1p08V_125C  clk  3341  2.134  0.241  0.300  u_core.u_tuner_rx.shift_a_i[11]
  shift  typ_1p20V_25C    clk  3341  1.376  0.167  0.300  u_core.u_tuner_rx.word_a[16]
  shift  fast_1p32V_m40C  clk  3341  0.934  0.121  0.300  u_core.u_postproc.u_host_tracker.target[9]
  port skew: PASS

.. list-table::
   :header-rows: 1

   * - Build
     - Shift spread, slow / typ / fast (ns)
     - Func setup, sign-off (ns)
     - Hold, sign-off (ns)
   * - release (leaf of clk)
     - 1.263 / 0.824 / 0.579
     - +0.309
     - +0.152
   * - r4 (root net)
     - 0.093 (estimated wires)
     - not run (flow +0.022)
     - not run
   * - tm (test clock lines)
     - 0.241 / 0.167 / 0.121
     - +0.712
     - +0.141

Sign-off's parasitics, slack, clocks and electrical checks pass on build ``tm``, and a run of every
layout, timing, logic and deck check on it (``--only`` without the lock, bench, coverage, mutants and
faults) passed 23 of them, DRC with the kit's extra rules among them (3 of 3, no marker counted);
its goals check failed only for want of the bench's figure, which that run left out. The tuner registers
are the earliest in shift at the slow corner, 0.059 ns inside the limit: the line is sized on
placement estimates, and the routed clk tree comes out later than they predict. The row
port_skew_shift leaves ``signoff/pending``.
