single_release
==============

Release 1.0 of the single-tuner derivative ``iboc_single`` is the layout of its first full pass (run
s1c, commit 6a8f1d8) with its outline held as frozen, signed off at the release bars with its layout
faults, and with its hand-off views and notes. The RTL is unchanged since its freeze. The figures below
come from ``make signoff`` on a clean checkout of commit e3487ae with an empty build folder and the
locked limits beside the project (run sr1c), 16:11 to 17:23 UTC. Every step passed, the release 2.2
part and the two-branch equivalence among them.

What changed since the first pass
---------------------------------

Outline held. The derivative's settings left ``frozen_core_side`` empty, so each run derived the
outline from its netlist and only the floorplan check's utilization band held it. A frozen core side
alone cannot express it, because the core is not square (1,639.68 x 1,632.96 um), and 1,640 um would
round to a 2,484 um die above the locked die-area goal. The settings now give the die side and the
core's width and height, the floorplan stops on figures that give another die, and the floorplan check
holds the placed die, offsets and core to the frozen figures within 0.005 um. Its test reads the
two-branch layout as the derivative's and now also expects ``outline die is 2851.00 um, not the frozen
2480.00 um`` and the core width fault.

One constraints source. ``constraints/iboc.sdc`` holds every constraint of both tops, and each top's
file gives its tuner port list and reads it. Before the change landed, ``make compare-constraints``
wrote each top's constraints in func, shift and mbist, with ideal and with propagated clocks, as
OpenROAD reads them from this source and from the files of commit 9e9fd84, and compared them:

.. code-block:: text

   iboc_chip func ideal: equal to 9e9fd84, 219 lines
   iboc_chip func propagated: equal to 9e9fd84, 223 lines
   iboc_chip shift ideal: equal to 9e9fd84, 164 lines
   iboc_chip shift propagated: equal to 9e9fd84, 165 lines
   iboc_chip mbist ideal: equal to 9e9fd84, 218 lines
   iboc_chip mbist propagated: equal to 9e9fd84, 222 lines
   iboc_single func ideal: equal to 9e9fd84, 210 lines
   iboc_single func propagated: equal to 9e9fd84, 214 lines
   iboc_single shift ideal: equal to 9e9fd84, 155 lines
   iboc_single shift propagated: equal to 9e9fd84, 156 lines
   iboc_single mbist ideal: equal to 9e9fd84, 209 lines
   iboc_single mbist propagated: equal to 9e9fd84, 213 lines

With tuner_a_q left out of the derivative's list the comparison fails and names the two lost input
delays. Synthesis, which reads the top's file through the sign-off helper's folder, gave 33,102 cells
as before, and sign-off's early checks read the new source (26 of 26 endpoints constrained).

Release bars. ``make single`` now runs sign-off with ``--release``, which plants the five layout
faults (spare far, decap low, scan cut, scan swap, gate test enable low) in copies of the final layout
and the five testbench faults, and it adds the port timing run on the sign-off parasitics and the hold
buffer count. Every fault was caught at its first run, so no check needed a fix.

Symbol power window. The first pass measured the derivative over one symbol ending at its first
processed symbol's ``sb_sym_start``, a window without a soft-bit drain. The specification now gives
one rule for both configurations: 2,160 sample periods ending at ``sb_sym_start`` of the second
processed symbol. The two-branch chip's window (3,150,395.4 to 6,052,053 ns) already follows it and
did not move, so release 2.2's 6.785 mW stands. The derivative's window runs from 3,031,117.4 to
5,932,775.0 ns: its second symbol's boundary is at 5,813,309 ns and its ``sb_sym_start`` 12,447
cycles later, to within half a cycle.

GDS checksum. The working run (sr1) showed that the GDS's checksum changed from build to build of
one layout, because the writer put the time of writing into the library and cell headers, so the
hand-off manifest's GDS checksum could not serve a later change in metal only as its base. The GDS is
now written without dates (``scripts/stream_gds.py``): two streams of the same layout, and the release
run's, gave c6a39ee5... . A first clean run started at 40419f9 was stopped for this fix before its
sign-off.

The layout did not change. The final DEF's SHA-256 is dd6226d2..., that of s1 and s1c, so hold at
fast is still +0.027 ns, on the same path.

.. image:: placed_iboc_single.png
   :width: 600

.. image:: routed_iboc_single.png
   :width: 600

The placed and routed layouts (``make picture routed-picture TOP=iboc_single``, drawn from the first
pass's layout, which the release run rebuilt to the same DEF).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  goals        2 of 2 items passed        bench_symbol_cycles 12450 (at most 26000)
                                                  die_area_um2 6.1504e+06 (at most 6.1505e+06)
   PASS  faults       10 of 10 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed         862 Pad.fR markers inside the pad cells not counted
   PASS  lvs          25 of 25 items passed
   SIGNOFF PASS iboc_single: 32 passed; not applicable: frozen, levels

The worst setup path at slow, in func and mbist alike, is the read of cap_a0 into its output register
``u_core.cap_a0.dout[14]`` (+0.868 ns), the risk that the specification names for the 1,024-word
reads. The worst hold path at fast runs from ``u_core.u_fft.carried[61]`` to
``u_core.u_sequencer.erase_ratio[0]`` (+0.027 ns), inside the 50 ps hold uncertainty already taken.

Release 2.2 in the same run was rebuilt from its commits: release 2.1's base DEF checked equal to
540eefd7..., the ECO, and its whole sign-off at the release bars (``SIGNOFF PASS
iboc_chip-release_2_2: 33 passed; not applicable: levels``, setup +0.571 ns, hold +0.032 ns, symbol
power 6.7849 mW, idle part 5.170 mW), with every own step passing. Main's two-branch RTL was proved equal
to the synthesis of release 2.2's patched RTL, and the one-gate mutant of that check ended in a
difference.

Own checks on the release layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Release 1.0 (sr1c)
   * - Port-register skew, sign-off parasitics, slow, typical, fast
     - shift 0.300 ns, func 0.192 ns
     - shift 0.107, 0.096, 0.102 ns; func 0.128, 0.076, 0.047 ns
   * - Worst setup in func and mbist at slow; hold
     - +0.3 ns; no violation
     - +0.868 ns; +0.027 ns (flat timing equal to sign-off's in every mode and corner)
   * - Static drop at 1.25 times, own script
     - 2% per rail
     - memory test 39.5 mW: 0.36% VDD, 0.18% VSS; receive: 0.36%, 0.24%
   * - Spares
     - 1% of instances, 200 um
     - 539 of 39,130 (1.38%), 441 gates and 98 scan flip-flops, inputs tied, farthest 146.8 um
   * - Decap
     - 4% of standard-cell area
     - 4.89% (26,610 of 544,032 um2)
   * - Scan flush
     - 0 bits wrong
     - six chains of 459, 459, 458, 458, 458, 458; 0 wrong
   * - Four-state run
     - no control output unknown after reset
     - none
   * - Gating check
     - ports equal
     - 11 of 11 runs
   * - Starting utilization
     - 0.523 within 0.005
     - 0.5233
   * - Pad list
     - bonding order
     - 66 pads, west 10, south 18, east 23, north 15, equal to the floorplan's
   * - Port timing, three corners
     - no negative slack
     - passes; figures in the Integration notes (Single-tuner derivative)

Power
-----

Sign-off's power check on the memory test gives 39.46 mW with a static drop of 0.284%, and the
receive load over the first symbol's busy part 33.33 mW. Over the new window the derivative draws
4.515 mW, 33.5% below the two-branch chip's 6.785 mW: 3.798 mW over the idle part (2,782,192 ns) and
33.33 mW over the busy part (119,489 ns). The idle part is mostly sb_clk's pad (1.98 mW) and the free
clock tree. On the first pass's window, which held no drain, the figure was 4.394 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (s1c)
     - Release 1.0 (sr1c)
   * - Outline
     - derived, 2,480 um die
     - set, 2,480 um die, 6,150,400 um2 (goal at most 6,150,500)
   * - Sign-off
     - SIGNOFF PASS, 31 checks, not at the release bars
     - SIGNOFF PASS at the release bars, 32 checks with lock and goals
   * - Layout faults
     - not run
     - 5 of 5 caught
   * - Setup; hold
     - +0.868; +0.027 ns
     - +0.868; +0.027 ns
   * - Symbol power
     - 4.394 mW, window without a drain
     - 4.515 mW, one rule for both configurations
   * - Final DEF; GDS
     - dd6226d2...; changed with every build
     - dd6226d2...; c6a39ee5..., equal in every build

Release 2.1 on main
-------------------

``make release-2.1`` had not run since it was rewritten for the sources with ``BRANCHES``. Its first run,
in the release run's checkout after ``make signoff`` (on release 2.1's base layout as sr1c built it),
failed the recorded-figures step with four bench runs (``reset_core,reset_pipe``, ``offset,window_short``,
``erasure,clipped``, ``mbist``) and the power check's mbist workload. Release 2.1's design description
names no cases folder, so its testbench read ``tests/cases`` from the project's root, which holds
main's cases with release 2.2's expectations of STATUS.clipped. The run was stopped. Since 03d4e90 the
re-rooted description gives every run ``+cases=`` with the tree's folder and keeps sign-off's run names
(release 2.2's description is written unchanged). The second run (r21m, 17:41 to 19:00 UTC) passed every
step:

.. code-block:: text

   PASS  faults       10 of 10 items passed
   SIGNOFF PASS iboc_chip: 32 passed; not applicable: frozen, levels
   setup_slack_ns=0.57099 hold_slack_ns=0.032077; symbol power 6.7849 mW, idle part 5.1697 mW

It ran beside CI and after the release run, in a checkout of the later commit, not from an empty build
folder.

What was not run
----------------

The kit's extra DRC rules are not run at a release of
over 10,000 cells, as for the two-branch chip. The scan capture procedure and patterns are not
delivered for the derivative either.
