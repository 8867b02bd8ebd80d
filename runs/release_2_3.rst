release_2_3
===========

Release 2.3 of ``iboc_chip`` and release 1.1 of ``iboc_single`` are one new layout of each
configuration from the same sources, with four faults of the released design mended: a broken pair
missed when two samples of one tuner_bclk edge meet a waiting sample, a deviation meter that read the
composite signal instead of the host, an SPI write whose hold against spi_cs_n's clear nothing timed,
and a crossing waiver of rst_n with a false reason (Design review, Findings after release 2.2 and
release 1.0 of the derivative). The two-branch chip's figures come from ``make signoff`` on a clean
checkout of commit 5b36283 with an empty build folder and the locked limits beside the project (run
r23r3, 09:26 to 10:26 UTC), whose whole sign-off failed only its faults check on a fault of the
project's fault script, and from sign-off at the release bars run again on the same layout after
that script's fix (run r23r4 at e2c6c0b, 10:22 to 11:04 UTC). The derivative's come from ``make
single`` on a clean checkout of commit ab0ed45 (run s11, 10:13 to 11:02 UTC), after r23r3 had shown a
slew fault on its layout that the ECO now mends.

What changed
------------

Pairing. The waiting branch's own next sample was tested after the other branch's arrival. With
aligned word selects and one tuner's sample cut by an early word select, the next edge brought both
samples in one clk cycle, the waiting sample was paired with the other tuner's next one, timing_lost
stayed clear and every later pair joined samples one slot apart. Each toggle has its own
synchronizer, so the outcome also hung on which toggle reached clk first. A waiting sample now has an
age: arrivals less than four clk cycles apart pair at once as one edge, a pair with an older sample
is formed four cycles after the later arrival, and a second sample of the waiting branch in that
window breaks the pair, with the samples of the breaking edge as position 0. Aligned word selects
keep their cycle, so the latency is still 24,875 cycles.

Deviation. The peak of single step angles took the phase modulation of the sidebands: on the hybrid
signal of the new ``deviation`` case the committed RTL read 8,431 to 9,317 against the host's 6,164
units. The meter now sums the signed step angles of blocks of 16 pairs and takes the peak of their
mean; the case reads 6,247 to 6,330 (1.3% to 2.7% above). The measurement still ends 46 cycles after
a pair's step, so the configuration latch stays 47 cycles after the boundary.

SPI hold. Timed with the timer's clear arcs enabled, which no check had done, the hold of the SPI
holding flops against spi_cs_n rising just after rising edge 31 at the constraints' zero minimum
input delay was -0.029 ns (wr_data[0] scan input, fast) on a layout of main before the change, and
+0.009 to +0.146 ns on others. A clear of the frame flops through a reset synchronizer on clk was
built first and holds by construction, but sign-off's constrained check failed on it in both
configurations (first release run r23r1 at f92be38): spi_cs_n into the synchronizer carries the 20 ns
that the interface gives the host after an spi_sclk edge, so no bound within the locked 9.598 ns can
hold on its spi_sclk-launched path, and a false path on that launch leaves the crossing unbounded. It
was withdrawn. The ECO now repairs hold a second time with the clear arcs enabled, to 0.15 ns, and
the port timing run times these paths in every mode and corner.

Waivers. The rst_n crossing entry into the SPI slave named every flop of the slave with a false
reason. It now names the holding flops, whose enables are low at rst_n's release because the bit
counter is held at 0, and a second entry covers the frame flops and miso_shift, held by their clear
when rst_n rises at power-up.

Runs on the way
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - What followed
   * - r23a
     - the synchronized clear timed spi_cs_n into clk from spi_sclk with its 20 ns input delay (-11.35 ns)
     - spi_cs_n given a clk-referenced delay and a bound from the pin for that path
   * - r23c
     - 407 of the post-processing south gate's 623 registers north of the middle strip after the first global placement; the incremental placement after them left the channel estimator 13.3 ns late at placement, -3.73 ns after routing and 53 violations after the ECO's routing
     - global placement starts afresh around the held registers (b997da8): HPWL 2.35 against 2.67 m, -2.16 ns at placement
   * - r23d
     - sign-off setup +0.159 ns at slow (channel estimator slopes and products), below +0.3 ns
     - synthesis at high effort (bff089f): 35,433 cells, flow +0.497 ns
   * - r23r1
     - clean release run at f92be38: both configurations failed sign-off's constrained and exceptions checks on the synchronized clear, and iboc_chip's gate-level memory_fault run from its first random start failed on the memory models' count of tests; every other check and own step passed, DRC of the new chip fill among them
     - the clear withdrawn and the hold closed in the ECO (e27a178); the models count a memory test only after the testbench's first reset (1a983fb)
   * - r23r2
     - clean release run at 6b7f7a9: the layouts equal to the working ones, constrained 26 of 26 and exceptions 3 of 3 on the derivative, but every check that elaborates the RTL with the memory models stopped, because the models' count read a flag of the testbench top
     - stopped; a memory test is a BIST enable held over a thousand cycles (5b36283)
   * - r23r3
     - clean release run at 5b36283: iboc_chip passed every own step and 31 sign-off checks, and failed faults, because the gate-test-low fault read only the first line of each net's connections and did not find the clock gate's SCE on a continuation line; iboc_single failed electrical, an inv_1 leaf of the memories' mask tie net driving 20 mask pins of cap_a0 at 0.756 ns against 0.595 ns at slow, which repair could not split
     - the fault script reads every connection line (e2c6c0b); the ECO sizes up such a leaf (ab0ed45); sign-off of the chip again on r23r3's layout (r23r4) and the derivative's release run again (s11)

Sign-off
--------

Two-branch chip, run r23r4 on the layout of r23r3:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    16 of 16 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  slack        63 of 63 items passed       setup_slack_ns=0.47893 hold_slack_ns=0.105777
   PASS  drc          3 of 3 items passed         886 Pad.fR markers inside the pad cells not counted
   PASS  lvs          27 of 27 items passed
   PASS  mutants      2 of 2 items passed         survivors 27 and 97 (proved by the project)
   PASS  goals        2 of 2 items passed
   PASS  faults       11 of 11 items passed
   SIGNOFF PASS iboc_chip: 32 passed; not applicable: frozen, levels

Derivative, run s11:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed       setup_slack_ns=0.849818 hold_slack_ns=0.108748
   PASS  goals        2 of 2 items passed         bench_symbol_cycles 12450, die_area_um2 6.1504e+06
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS iboc_single: 32 passed; not applicable: frozen, levels

The chip's worst setup path at slow is into the post-processing state word (``state_word[16]``), and
the flow reads it 57 ps pessimistic (``make correlation``: +0.422 against +0.479 ns). The two
configurations' layouts are deterministic at eight threads: the release runs rebuilt the final DEFs
of the working layouts whose hand-off views were committed (8391ce79... for the chip).

.. image:: routed.png
   :width: 600


Own checks on the release layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - iboc_chip 2.3 (r23r3)
     - iboc_single 1.1 (s11)
   * - Port-register skew, sign-off parasitics, slow, typical, fast
     - func 0.192 ns, shift 0.300 ns
     - func 0.124, 0.172, 0.175; shift 0.154, 0.148, 0.162 ns
     - func 0.081, 0.050, 0.033; shift 0.159, 0.080, 0.059 ns
   * - SPI holding flops' hold against spi_cs_n through the clear arcs, fast
     - no negative slack
     - +0.356 ns (wr_data[1]/D)
     - +0.170 ns (wr_addr[3]/D)
   * - Static drop at 1.25 times, own script, receive; memory test
     - 2% per rail
     - 0.41% VDD, 0.27% VSS; 0.46%, 0.29%
     - 0.39%, 0.24%; 0.39%, 0.18%
   * - Spares; decap
     - 1%, 200 um; 4%
     - 704 of 48,249 (1.46%), 159.5 um; 4.60%
     - 539 of 40,716 (1.32%), 149.6 um; 4.80%
   * - Scan flush; four-state; gating check
     - 0 wrong; none unknown; ports equal
     - 568 x 6, 0 wrong; none; 12 of 12
     - 463 and 462 x 5, 0 wrong; none; 11 of 11
   * - Utilization; hold buffers
     - 0.560 / 0.523 within 0.005
     - 0.5614; 2,509
     - 0.5232; 1,388
   * - Symbol power (idle, busy)
     - measured
     - 6.978 mW (5.333, 36.80)
     - 4.571 mW (3.814, 34.31)


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r22c)
     - Release 2.3
     - Derivative 1.0 (sr1c)
     - Derivative 1.1
   * - Setup; hold
     - +0.571; +0.032 ns
     - +0.479; +0.106 ns
     - +0.868; +0.027 ns
     - +0.850; +0.109 ns
   * - Symbol power; memory test power and sign-off drop
     - 6.785 mW; 64.3 mW, 0.372%
     - 6.978 mW; 64.8 mW, 0.364%
     - 4.515 mW; 39.46 mW, 0.284%
     - 4.571 mW; 39.81 mW, 0.306%
   * - Placed cell area
     - 643,032 um2
     - 676,583 um2
     - 544,032 um2
     - 560,860 um2
   * - DEV on the case ``deviation`` (host 6,164)
     - 8,431 to 9,317 (committed RTL before the change, simulator)
     - 6,247 to 6,330
     - 8,931 to 9,097 (same)
     - 6,244 to 6,261
   * - Broken pair on a cut with aligned word selects
     - missed
     - timing_lost set, position 0 at the next edge
     - no pairing
     - no pairing


What was not run
----------------

The kit's extra DRC rules are not run at a release of over 10,000 cells. No scan capture procedure
or pattern is delivered for either configuration. The sign-off bench's runs take about 50 s together
in Verilator against the 40 s that sign-off asks for, which slows its gate-level and mutant checks
but fails nothing.
