release_2_4
===========

Release 2.4 of ``iboc_chip`` and release 1.2 of ``iboc_single`` are one new layout of each
configuration from the same sources, with two faults of the function mended: a deviation meter that
read a stereo host far below its peak, and a tuner reset just after a boundary that lost the symbol
whose boundary had passed (Design review, Findings after release 2.3 and release 1.1 of the
derivative). Both configurations' figures come from ``make signoff`` on a clean checkout of commit
b4b285b with an empty build folder and the locked limits beside the project (run r24r2, 14:47 to
15:52 UTC), whose every step passed but the chip's hold-buffer count, a fault of the project's count
script that a8647d4 mends; that step was run again at a8647d4 on the same build and passed.

What changed
------------

Deviation. The mean step over blocks of 16 pairs is a low-pass filter on the host's frequency with a
null at 46.5 kHz and 21% at 38 kHz. A host modulated by a stereo multiplex, whose peak is reached
through the 38 kHz L-R subcarrier, read 3,820 to 4,084 against its 6,373 units. The meter now passes
the step angles through a symmetric low-pass filter of 23 taps, flat to 53 kHz within -1.4% and
+0.2% and 35 dB down from 125 kHz, and takes the peak of its outputs over the symbol. The taps are
read one a cycle from a step history that rotates through them, so the meter's one multiplier serves
them and no tap multiplexer is needed; each branch's history has a clock gate of its own. A branch
takes 49 cycles instead of 23, so the configuration latch moves from 47 to 99 cycles after the
boundary (24 to 50 in the derivative), and the latency from 24,875 to 24,927 cycles (12,450 to
12,476). The new case ``stereo`` reads 6,390 to 6,778 (the old RTL 3,990), and ``deviation`` 6,496
to 6,641 against 6,164: the filter passes the sidebands' and the noise's phase error up to 53 kHz,
where the block mean averaged it over 16 pairs, so both read a few percent high. The step
histories add 736 flip-flops and their enables: synthesis gives 37,339 cells against 35,775, and
the starting utilization in the frozen outline rises from 0.561 to 0.573 (the derivative's from
0.523 to 0.532, 33,794 cells against 32,736).

Restart after a boundary. The front end raised the boundary only when the measurement of the last
pair ended, and a restart cleared the pending boundary; the meter's clear also dropped the DEV latch
of the measurement in flight. A tuner reset applied between the last pair's step and the latch lost
the symbol (the old RTL lost it for resets applied 12 to 58 cycles after the edge in the chip, 11 to
34 in the derivative). The boundary, its configuration latch and its DEV latch now complete for every
symbol whose last pair has stepped, and the restart cancels only the skip that the boundary would
start. The meter's clear waits for the measurement in flight, clears the previous samples, and an
output counts again only once its 23 steps all follow the clear. A window move at such a boundary is
taken against the offset latched before the restart (a unit-bench finding on the first draw of the
change). The new case ``reset_boundary`` times tuner resets 30 and 60 cycles after the edge (23 and
40 in the derivative), one at a skipped boundary and one after a move that its restart cancels.

Gating and floorplan. The step histories first took their steps from their clock gates alone, so
the gating check, which holds the ports equal with every gate open, failed; they now load under the
same condition as the gates' enables, which adds 736 enable multiplexers (37,339 cells at synthesis,
starting utilization 0.573). The larger cell area moved the bands, and the transform banks' row,
floored to the row grid from the state macros' unsnapped position, came to 1.44 um above them; the
wells at the facing edges then broke rule NW.b1. The banks now start on the first row at least the
strip gap of 3.78 um above the state macros (5.22 um here).

Flow. Global placement of the derivative did not converge with the larger meter: each fresh
placement pulled other registers of the split gates across the strip. From the second round on,
every such register is held. The ECO's second hold repair, with the clear arcs enabled for the SPI
holding flops, saw setup misses of up to 23 ns on asynchronous reset paths and sized 4,049 cells
against them, which left the first eight-thread layout of the chip at -1.141 ns; it now follows the
clear arcs of the SPI frame flops alone, in every mode. The utilization check holds each frozen
outline to the starting utilization of the current sources.

Runs on the way
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
     - What followed
   * - w24a
     - a first draw of the meter with tap multiplexers: 38,879 cells, 533,404 um2 at synthesis
     - the history rotates through the taps instead (36,832 cells, 509,707 um2 on that draw, before the enables)
   * - w24b
     - the two-branch chip at four threads before the window-move fix: placed, routed, flow setup +0.615 ns, hold +0.104 ns
     - the layout was judged sound; the eight-thread layouts followed
   * - w24c
     - the derivative's global placement stopped after three rounds, 65 transform engine north registers south of the strip's middle, at three and at eight threads
     - every split-gate register held from the second round on (f555124)
   * - w24d
     - the two-branch chip at eight threads: route +0.794 ns, final -1.141 ns (TNS -30.7 ns) after the ECO's clear-arc hold repair resized 4,049 cells on reset paths
     - the clear arcs of the SPI frame flops alone (de50cc9): +0.794 and +0.151 ns (chip), +0.826 and +0.150 ns (derivative); sign-off slack on these layouts +0.731 and +0.852 ns
   * - ci24
     - sign-off's lock, design, bench, mutants and coverage on both configurations: passed, with survivor 94 (the meter's fill gate stuck open) in the derivative
     - reset_tuner changes host at the reset and kills it (1457e7b)
   * - r24a
     - clean release run at e8b3ecb: both layouts rebuilt the working layouts' final DEFs (68cbba37... and 62ea7cce...) in seven minutes
     - stopped, to run the release at the commit with the new test
   * - r24r1
     - clean release run at 1457e7b: the derivative passed sign-off (SIGNOFF PASS, 32 checks, setup +0.852, hold +0.149 ns) and every own step but the gating check; the chip failed the gating check and sign-off's DRC (31 checks passed). With every gate held open the step histories rotated in every cycle (10 of 11 runs differed in the derivative). The transform banks stood 1.44 um above the state macros, and rule NW.b1 (1.8 um of p-well between wells of different nets) gave 489 markers along their facing edges
     - the histories load under their gates' enable (efbd616); the banks start on the first row at least 3.78 um above the state macros, and the floorplan check fails on a closer pair (003bcb0)

   * - r24r2
     - clean release run at b4b285b: both layouts equal to the working ones (final DEFs 3d8578fd... and 3d574de9...), SIGNOFF PASS in both, every own step passed but the chip's hold-buffer count ('eco: 1059 hold buffers are new in its layout, but its log inserted 1057'): two buffers came from a design repair that repaired a met mode at once and printed no count
     - the count adds the nets of such repairs (a8647d4); make hold-buffers at a8647d4 on r24r2's build passed (526, 125 and 1,059 hold buffers at cts, route and eco)

Sign-off
--------

Two-branch chip, run r24r2:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed         886 Pad.fR markers inside the pad cells not counted
   PASS  lvs          27 of 27 items passed
   PASS  mutants      2 of 2 items passed         survivors 26 and 98 (proved by the project)
   PASS  faults       11 of 11 items passed
   figures: bench_symbol_cycles=24927 synth_cells=37388 cell_area_um2=7.1146e+05 power_mw=64.249
            setup_slack_ns=0.4973 hold_slack_ns=0.14855
   SIGNOFF PASS iboc_chip: 32 passed; not applicable: frozen, levels

Derivative, run r24r2:

.. code-block:: text

   PASS  drc          3 of 3 items passed         862 Pad.fR markers inside the pad cells not counted
   PASS  lvs          25 of 25 items passed
   PASS  mutants      2 of 2 items passed         survivors 26 and 97 (proved by the project)
   PASS  faults       10 of 10 items passed
   figures: bench_symbol_cycles=12476 synth_cells=33840 die_area_um2=6.1504e+06 power_mw=39.077
            setup_slack_ns=1.003 hold_slack_ns=0.15187
   SIGNOFF PASS iboc_single: 32 passed; not applicable: frozen, levels

The chip's worst setup path at slow is into the weighting's reciprocal (``reciprocal_s[4]``), and the
flow reads the worst end 65 ps pessimistic (``make correlation``: +0.432 against +0.497 ns). The
derivative's mutant 94 of the first draw (the meter's fill gate stuck open) is killed by
``reset_tuner``. Sign-off's bench runs take 62 s (chip) and 41 s (derivative) against its 40 s aim.

.. image:: routed.png
   :width: 600

Own checks on the release layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - iboc_chip 2.4 (r24r2)
     - iboc_single 1.2 (r24r2)
   * - Port-register skew, sign-off parasitics, slow, typical, fast
     - func 0.192 ns, shift 0.300 ns
     - func 0.091, 0.058, 0.058; shift 0.122, 0.116, 0.111 ns
     - func 0.076, 0.041, 0.031; shift 0.262, 0.188, 0.139 ns
   * - SPI holding flops' hold against spi_cs_n through the clear arcs, fast
     - no negative slack
     - +0.176 ns (wr_addr[6]/D)
     - +0.162 ns (wr_addr[0]/D)
   * - Static drop at 1.25 times, own script, receive; memory test
     - 2% per rail
     - 0.40% VDD, 0.26% VSS; 0.46%, 0.26%
     - 0.37%, 0.24%; 0.34%, 0.18%
   * - Spares; decap
     - 1%, 200 um; 4%
     - 704 of 48,036 (1.47%), 159.5 um; 4.80%
     - 539 of 40,799 (1.32%), 145.0 um; 4.84%
   * - Scan flush; four-state; gating check
     - 0 wrong; none unknown; ports equal
     - 684 x 6, 0 wrong; none; 12 of 12
     - 521 x 3 and 520 x 3, 0 wrong; none; 11 of 11
   * - Utilization; hold buffers
     - 0.573 / 0.532 within 0.005
     - 0.5731; 1,710
     - 0.5319; 1,232
   * - Symbol power (idle, busy)
     - measured
     - 9.340 mW (7.794, 38.05)
     - 5.647 mW (4.938, 34.64)

Power. The receive power over one symbol rises from 6.978 to 9.340 mW in the chip (4.571 to 5.647
mW in the derivative), almost all of it in the idle part, between symbols: the front end's units
draw 2.04 mW against 0.62 mW, the clock tree 2.63 against 1.75 mW. The meter now runs 98 of every
140 cycles (49 in the derivative) instead of 46, and each branch's history of 368 flip-flops is
clocked 24 times a pair as it rotates through the taps. Reading the taps through a multiplexer and
shifting the history once a pair, in the same cycles, would keep the schedule and the cases and
take most of the history's share back for about 15,000 um2 of multiplexers; it is not in this release.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (r23r3)
     - Release 2.4
     - Derivative 1.1 (s11)
     - Derivative 1.2
   * - Setup; hold (sign-off)
     - +0.479; +0.106 ns
     - +0.497; +0.149 ns
     - +0.850; +0.109 ns
     - +1.003; +0.152 ns
   * - Synthesis cells; placed cell area
     - 35,775; 676,583 um2
     - 37,339; 711,461 um2
     - 32,736; 560,860 um2
     - 33,794; 583,032 um2
   * - Symbol power; memory test power and sign-off drop
     - 6.978 mW; 64.8 mW, 0.364%
     - 9.340 mW; 64.25 mW, 0.362%
     - 4.571 mW; 39.81 mW, 0.306%
     - 5.647 mW; 39.08 mW, 0.268%
   * - DEV on the case ``stereo`` (host 6,373)
     - 3,990 (RTL before the change, in the new case)
     - 6,390 to 6,778
     - 3,950
     - 6,492 to 6,807
   * - A tuner reset 30 cycles after the last edge (23 in the derivative)
     - symbol lost
     - symbol sent with its DEV
     - symbol lost
     - symbol sent with its DEV
   * - Latency
     - 24,875 cycles
     - 24,927 cycles
     - 12,450 cycles
     - 12,476 cycles

What was not run
----------------

The kit's extra DRC rules are not run at a release of over 10,000 cells; the well rules that failed
r24r1 were run on the working layout before r24r2 with the kit's deck, as sign-off runs it. No scan
capture procedure or pattern is delivered for either configuration. The broken pairs inside the
latch window are driven only in the front end's unit bench, with toggles faster than a tuner sends.
