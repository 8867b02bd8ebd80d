release_1_0
===========

Release 1.0 is commit 686447c. A clean checkout of commit 5016080, with ``build/`` a link to an empty
folder, ran ``make signoff``. Its first recipe built the layout from synthesis to the final GDS at
eight threads and the hand-off views, and then stopped, because a release run can't write the record
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
Commit 686447c put a recorded run of its own before the release run in ``flow/signoff.mk``; besides
that it changes one sentence of the specification. The same checkout was brought to it and ``make
signoff`` ran again, found the layout and the hand-off views up to date, recorded the main figures
and passed the release run. It then stopped at its receive-load step, because a receive run started
by hand in the same folder with the same command (at four cores instead of ten) was still running
(``SIGNOFF ERROR: another run is using .../iboc_chip_receive``). That run passed, and the remaining
targets of the recipe (``make checks backend-checks handoff-pictures BUILD=build/release``) were run
by hand in the same checkout. Commits after 686447c change only documents, records and the
metal-only ECO's files. The layout equals build ``tm`` of ``runs/test_clock_mux.rst`` at every
stage (the DEFs of synthesis, clock tree, ECO and finish compared equal).

Sign-off at the release bars
----------------------------

``signoff run signoff/iboc_chip.toml -D build=build/release --release -j 10``::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  placement    3 of 3 items passed, 61 s
  PASS  antenna      1 of 1 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  crossings    15 of 15 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 118 s
  PASS  electrical   28 of 28 items passed, 123 s
  PASS  grid         11 of 11 items passed, 133 s
  PASS  bench        17 of 17 items passed, 136 s
  PASS  slack        63 of 63 items passed, 136 s
  PASS  corners      21 of 21 items passed, 145 s
  PASS  clocks       27 of 27 items passed, 167 s
  PASS  constrained  26 of 26 items passed, 167 s
  PASS  sdc          34 of 34 items passed, 167 s
  PASS  exceptions   3 of 3 items passed, 167 s
  PASS  coverage     3 of 3 items passed, 239 s
  PASS  routing      6 of 6 items passed, 565 s
  PASS  rtl          7 of 7 items passed, 630 s
  PASS  macros       19 of 19 items passed, 801 s
  PASS  gatesim      24 of 24 items passed, 801 s
  PASS  power        5 of 5 items passed, 802 s
  PASS  ir           2 of 2 items passed, 874 s
  PASS  mutants      2 of 2 items passed, 1084 s
  PASS  lvs          27 of 27 items passed, 1312 s
  PASS  drc          3 of 3 items passed, 1782 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       7 of 7 items passed, 740 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS iboc_chip: 31 passed; not applicable: lock, frozen, levels

The lock check was not applicable in the clean checkout, whose folder has no locked originals beside
it (its line is left out above); in the project's own checkout ``signoff lock`` prints LOCK PASS.
At a release of over 10,000 cells the kit's extra DRC rules are left out; build ``tm``, whose layout
this is, passed DRC with them (3 of 3, ``runs/test_clock_mux.rst``).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Path
     - Hold, fast corner (ns)
     - Path
   * - func
     - +0.712
     - cap_a0 macro read into ``u_core.cap_a0.dout[21]``
     - +0.141
     - ``u_front_end.cap_wen`` to ``u_front_end.cap_bank``
   * - shift
     - +17.282
     - scan_en into ``u_postproc.pipe[83]``
     - +0.141
     - ``u_front_end.cap_wen`` to ``u_front_end.cap_bank``
   * - mbist
     - +0.712
     - cap_a0 macro read into ``u_core.cap_a0.dout[21]``
     - +0.141
     - ``u_front_end.cap_wen`` to ``u_front_end.cap_bank``

The worst setup path is now the 1024-word macro's read into its output register, whose delay the
layout can't change; the earlier release's worst, a multiplier product in the channel estimator
(+0.309 ns), has 0.6 ns in hand.

The receive load and the own checks
-----------------------------------

The receive load, ``make signoff-receive`` (the same command, at four cores)::

  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  power_mw=44.337 macro_power_mw=14.400 ir_drop_pct=0.335 ir_drop_mv=4.024

The project's own checks, ``make checks backend-checks handoff-pictures BUILD=build/release``::

  scan shift: PASS (iboc_chip.v, 6 chains)            557 x 5 and 556, 256 bits each, 0 wrong
  four-state: PASS                                    no control output unknown in 2,000 cycles
  flat timing: PASS (routed, extracted)               worst setup 0.712 ns, hold 0.141 ns, as sign-off
  shift  slow_1p08V_125C  clk  3341  2.134  0.241  0.300   port skew: PASS
  utilization: PASS                                   0.5596 of the core
  spare cells: 704 of 44601 instances (1.58 %), farthest core cell 159.5 um from a spare
  decap: 2643 cells, 29633 um2, 4.88 % of 606968 um2 of standard cells
  receive: 44.9 mW, VDD drop at 1.25 times 0.42 %, VSS 0.29 %
  bist: 70.9 mW, VDD drop at 1.25 times 0.54 %, VSS 0.29 %; heavier load: bist

The pictures ``runs/ir_mbist.png`` (sign-off's map, worst VDD drop 5.10 mV), ``runs/clock_trees.png``,
``runs/congestion.png`` and ``runs/bonding.png`` and ``runs/routed.png`` are of this layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier release (9a35cc8)
     - Release 1.0
   * - verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS at the release bars (31 checks)
   * - setup, func and mbist, slow
     - +0.309 ns
     - +0.712 ns
   * - hold, fast
     - +0.152 ns
     - +0.141 ns
   * - port-register skew, shift, slow (own script)
     - 1.263 ns (open)
     - 0.241 ns
   * - memory test power, static drop
     - 70.1 mW, 0.384%
     - 70.2 mW, 0.425%
   * - mutants killed, all and control
     - 90%, 85%
     - 93.3%, 100%
   * - coverage, lines and branches
     - 97.3%, 95.5%
     - 97.95%, 96.34%
   * - synthesized cells (sign-off)
     - 35,601
     - 35,477
