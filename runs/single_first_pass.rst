single_first_pass
=================

The single-tuner derivative ``iboc_single`` is the shared RTL with ``BRANCHES`` = 1 in a pad ring of 66
pads: one tuner, nine macros, branch A's weighted soft bits on the soft-bit port. This record covers its
first full pass, from the first synthesis to GDS and a whole sign-off run, and its RTL freeze.

Frame and floorplan
-------------------

The first synthesis gave 33,102 standard cells (421,848 um2) and the nine macros 979,170 um2. At 56% the
core would be 1,581.7 um, a die of 2,421.7 um. The east side carries the 19 outputs and two IOVDD and two
IOVSS pads, 23 pads of 80 um, which need a die of 2,480 um, so the pad ring binds by 58 um. The core is
1,639.68 x 1,632.96 um and the starting utilization 52.33%; the floorplan check holds the derivative to
0.523 within 0.005. Pads a side: west 10, north 15, east 23, south 18, no two supply pads abutting;
the east side's core VDD and VSS of ``iboc_chip`` moved to the south-east corner.

The plan's first arrangement was kept (``flow/strips_iboc_single.tcl``): state_a_lo and state_a_up at
the two ends of the south strip with 70.4 um between them for the scan wires, xf0, xf1 and xf3 in the
middle strip with a 379.7 um east channel, the twiddle macro turned at the west end of band N, cap_a0
and cap_a1 with xf2 at the north-east corner in the north strip, 385 um left for the SPI wires. Each band
is 455 um high; band N is held at its least by the turned twiddle macro.

.. image:: placed_units_iboc_single.png
   :width: 600

The picture (``make units-picture TOP=iboc_single``, placed layout) marks the registers of the north
and south clock gates of the transform engine and post-processing; cells that synthesis renamed are
grey. Every register of a north gate lies in band N and every one of a south gate in band S.

.. image:: congestion_iboc_single.png
   :width: 600

Global route overflow (second global route of the route stage, 12 gcell edges over the adjusted
capacity by 17 tracks) lies at the mouth of the east channel and in the 5 um gaps between the middle
strip's macros, all with free tracks; the detailed route has no violation and none lies at the scan gap.

What failed on the way
----------------------

The first pass stopped on two faults, both fixed in the flow and built again from the stage that changed:

* A gated tree crossed the middle strip. ``u_core.u_postproc.clip_event``, a register of the
  post-processing south gate whose input comes from the transform-bank write in band N, was placed south
  by the first global placement, and the incremental placement that followed the move of wrong-side
  registers pulled it over the strip (y 1,293 um). ``flow/global_place.tcl`` now repeats the side check
  after each incremental placement, at most three rounds, and fails if it does not settle (round two
  moved clip_event, round three nothing); the floorplan check fails any register of the four split
  gates off its side, and was seen to fail on the first layout.
* DRC failed one rule, AFil.g, Activ density 34.89% against 35%. The GDS step measured the drawn Activ
  cell by cell and counted the overlaps of abutting cells twice (30.2% against 28.35% merged), so it
  gave gate poly fill most of the free area. ``scripts/stream_gds.py`` now measures merged areas and
  shares the free area so that Activ and GatPoly end equally far above their minimums: 35.52% and
  15.43%. This also changes the fill that the script would draw for ``iboc_chip``, which was not run.

Timing before routing was within the specification's 5% at every stage: placed, with ideal clocks,
+0.51 ns on register paths (the soft-bit outputs read down to -2.42 ns there only because sb_clk's own
latency through its divider and pad is not propagated before the tree; they read +2.1 ns after it);
after the clock tree +0.65 ns setup and +0.054 ns hold. The worst paths are the transform engine's
complex multiply (``u_fft.operand_re`` to ``u_fft.scaled_re[15]``) and the 1024-word read of cap_a0 into
its wrapper register. No RTL change was needed.

The first full pass
-------------------

``make signoff`` from a clean checkout of 6a8f1d8 with an empty build folder (run s1c, 08:48 to 09:58
UTC) built release 2.2 from its commits, proved the two-branch equivalence and ran the derivative's
first pass side by side; every step passed. The derivative's final DEF equals the one of the working
build (sha256 dd6226d2...), whose sign-off run s1 had given the same verdict. The whole sign-off run of
``signoff/iboc_single.toml`` in every mode and corner ended in SIGNOFF PASS (31 checks passed; lock not
applicable in a checkout without the lock beside it, frozen and levels not applicable; run s1 in the
project's own checkout: 32 passed with lock).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iboc_single`` (s1c)
     - ``iboc_chip`` release 2.2 (r22c)
   * - Die; core; starting utilization
     - 2,480 um; 1,639.68 x 1,632.96 um; 52.33% (ring binds)
     - 2,783 um; 1,940.16 x 1,939.14 um; 56.0%
   * - Synthesized cells; placed cell area
     - 33,148; 544,032 um2
     - 35,593; 643,032 um2
   * - Setup, slow; hold, fast
     - +0.868 ns; +0.027 ns
     - +0.571 ns; +0.032 ns
   * - Symbol latency (bench_symbol_cycles)
     - 12,450 cycles
     - 24,875 cycles
   * - Receive over one symbol; idle part; busy
     - 4.394; 3.674; 33.33 mW
     - 6.785; 5.170; 36.29 mW
   * - Memory test (sign-off's load); drop
     - 39.46 mW; 0.284%
     - 64.28 mW; 0.372%
   * - Own drop at 1.25 times, VDD (receive; memory test)
     - 0.36%; 0.36%
     - 0.38%; 0.47%
   * - Port skew func; shift (slow, typical, fast)
     - 0.128, 0.076, 0.047; 0.107, 0.096, 0.102 ns
     - 0.092, 0.054, 0.053; 0.172, 0.213, 0.202 ns
   * - Spares; decap
     - 539 of 39,130 (1.38%), farthest 146.8 um; 4.89%
     - 696 (1.54%), 159.5 um; 4.78%
   * - Coverage; mutants, control
     - 98.76%, 96.24%; 96.7%, 95%
     - 98.00%, 96.19%; 96.7%, 95%
   * - DRC; LVS; faults
     - 3 of 3; 25 of 25; 5 of 5 (bench faults; the layout faults only at a release)
     - 3 of 3; 27 of 27; 10 of 10
   * - Scan chains; scan flush; four-state; gating check
     - 459, 459, 458, 458, 458, 458, 2 lockup latches; 0 bits wrong; none unknown; 11 of 11 runs equal
     - 560 x 3, 559 x 3; 0 bits wrong; none unknown; 12 of 12

The derivative's symbol power is measured on one symbol of the testbench's sample clock (2,160 sample
periods) that ends at the busy_end_ns of its workload run, 129,482.4 to 3,031,140 ns, with the idle part
to its busy_start_ns (``flow/single.mk``); it is 35% below the two-branch chip's 6.785 mW. The window is
not the two-branch chip's, since the derivative's workload run has its own times. Flat timing equals
sign-off's; the two surviving mutants are the two-branch chip's and are proved equivalent for one branch
too (``make proofs``).

What this pass leaves open
--------------------------

* Hold at fast is +0.027 ns, as thin as the two-branch chip's, for the same reason (the stages after the
  balance repair hold to 0.03 ns only).
* The outline follows from the pad ring and is derived on every run; the floorplan check holds the
  starting utilization to 0.523 within 0.005, so a later netlist more than about 13,000 um2 larger or
  smaller fails it. Activ and GatPoly density pass by 0.52 and 0.43 points.
* The soft-bit port's registers were placed at the east end of band N beside the register file, not in
  band S as the plan has it; no gated tree crosses a strip because of it.
* The memory test's run length in the hand-off text takes the two-branch chip's constants and was not
  checked for the derivative, and the hold-buffer count script still names ``iboc_chip``.
* The derivative's five layout faults (spare far, decap low, scan cut, scan swap, gate test enable low)
  are planted only at a release and have not run; the five bench faults were caught.
* Sign-off's equivalence of the layout netlist rests on 20,000 random cycles for 240 of 9,936 compare
  points (``u_fft.scaled_im``), as its note says.
* The derivative is not yet a release: its own limits lack the outline, which joins them now that the
  RTL is frozen, and its sign-off at the release bars has not been run.
