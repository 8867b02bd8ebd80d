release_2_2
===========

Release 2.2 makes STATUS.clipped see every soft bit that the host receives, as a change in metal only
on release 2.1's layout. Release 2.1 set the flag only from branch A's soft bits written to the
soft-bit buffer; release 2.2 also sets it from branch B's soft bits of subcarriers that branch B did
not erase and from the branch sums written to the transform bank (Specification, Limit flag, in the
patched copy). ``eco/clipped_branches.patch`` changes the RTL, the reference model, the cases, the
specification and the interface specification on a copy of the committed tree; the files on main stay
those of release 2.1, which ``make release-2.1`` still builds and signs off.

The edit
--------

The edit was planned on release 2.1's rebuilt netlist and layout before the patch was written.
``eco/clipped_branches_plan.py`` finds each tapped net by its function, simulating its fan-in cone
from the registers against the RTL's definition (32,768 values about the limits and over the whole
register and buffer-word ranges; the write strobe's copies over every value of its six control
registers). It takes only nets whose whole wire lies on Metal1 to Metal3 in the start layout, lists
every candidate with its layers, and chooses the spare cluster by the estimated slack from the taps'
arrival times on the start layout (``flow/eco_arrivals.tcl``, slow corner, func) to clip_event.

In release 2.1's netlist branch B's output step exists only as the sum word's enables in the north
band. The soft-bit buffer's read enable register (``sb_ren``) sits in the south band beside the
weighting and is high two cycles before each of branch B's soft bits leaves the weighting, so two spare
flip-flops of the post-processing south gate delay it by two cycles; the patch holds exactly these two
registers (``sum_step_delay``) and an assertion that the delayed read equals branch B's output step.
clip_event keeps its register and its cycle. Its input net (``_32421_``, 171 um of Metal4) and the
erasure register's net (``erase_t``, Metal4 and Metal5) keep their wires: the edit moves the four AND
inputs of the a221oi in front of clip_event (``_64579_``) to one new net, so that the gate computes
NOT(new net OR erase_t).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Function
     - Net tapped (wire, um)
     - Spare cell
   * - soft bit above the limit, not erased, inverted
     - ``_15031_`` (Metal1 1, Metal2 11, Metal3 1)
     - and2_1 ``spare_49_7``: soft bit in range
   * - soft bit below the limit, inverted
     - ``_15020_`` (Metal2 3, Metal3 2)
     - (same gate)
   * - sum below the limit, inverted
     - ``_15155_`` (Metal2 36, Metal3 4)
     - nand2_2 ``spare_49_0``: soft bit or sum low
   * - sum above the limit
     - ``_15164_`` (Metal1 6, Metal2 36, Metal3 4)
     - a21oi_1 ``spare_49_4``: branch B in range
   * - buffer write strobe, inverted copy
     - ``_26484_`` (Metal2 4, Metal3 10)
     - nor2_2 ``spare_49_1`` and inv_4 ``spare_49_2``: branch A not limited
   * - branch B's step
     - new
     - mux2_1 ``spare_49_6``: the new input of ``_64579_``
   * - soft-bit buffer read enable
     - ``u_core.u_postproc.sb_ren`` (Metal2 40, Metal3 94)
     - sdfrbpq_1 ``spare_57_9``: ``sum_step_delay[0]``
   * - datapath reset copies
     - ``net5081`` (Metal2 28, Metal3 49), ``net5149`` (Metal2 3)
     - sdfrbpq_1 ``spare_49_9``: ``sum_step_delay[1]``

Before writing the plan the planner simulates the edited netlist's clip_event input against
``sum_step ? (soft_limited | sum_limited) : (buffer_write & soft_limited)`` on the same values; sign-off's
equivalence proves it. Eight spare cells are used (six gates of cluster 49 and two flip-flops of the
south gate, both already on its leaves), four pins move, and 22 nets change: 8 new, 10 tapped or left
by a moved pin, and 4 tie nets whose spare inputs leave them. The two flip-flops keep their scan inputs
tied, so the scan tester loses these two spare flip-flops; the chains are release 2.1's.

Pre-route timing
----------------

``flow/eco_edit_timing.tcl`` times every net of the plan in every mode on the placed estimate before
anything is routed, setup at slow and hold at fast, and fails on a miss. The closest were +0.853 ns
setup through the sum decisions and +0.21 ns hold on ``sb_ren`` into ``spare_57_9``. After routing
the finish times every net of the plan again on the extraction: worst setup +0.722 ns (func and
mbist, through the sum below the limit), worst hold +0.222 ns (``sb_ren``), against the chip's
+0.571 ns and +0.032 ns, which the edit does not move.

Routing, masks and fill
-----------------------

The plan's nets are routed with every other wire held, on Metal1 to Metal3 only (``ECO_ROUTING_LAYERS``
of the ECO's make file; the route stage fails on any wire above). The final DEF differs from the start
in exactly the 22 nets; outside the NETS section it is equal.

The start's fill is kept (``scripts/keep_metal_fill.py``): the stream's own fill is replaced by the
start's, and only the metal squares that overlap a new shape or stand nearer to it than the kit's fill
space (0.42 um) are dropped: 88 on Metal2 and 102 on Metal3, the farthest 0.330 um from a new wire.
``scripts/metal_eco_masks.py`` compares the start's and the ECO's GDS layer by layer and allows only
the drawing and fill of Metal1 to Metal3, Via1 and Via2: 7 of 58 layer and datatype pairs differ, on
five masks (Metal1, Via1, Metal2, Via2 and Metal3; Metal2's and Metal3's fill are part of their masks).
The kit's density rules pass on the result.

The patch and the testbench
---------------------------

The patch was written to the plan. Its RTL holds the two registers, the weighting's ``sum_limited``
(the sum of a subcarrier that branch B did not erase, limited), clip_event's new input and an
assertion that ``sum_step`` equals branch B's output step by the schedule. The model places branch
B's soft bits and sums 11,333 cycles plus two cycles per branch A step after branch A's writes, a gap
measured in the simulator at 10, 11, 12 and 14 partitions, and keeps the events before a reset that
cuts branch B and drops those after it.

Every testbench run is already taken, so the new cases are six symbols added to the clipped case of
the ``erasure,clipped`` run, after a core reset at pair 14,420; the committed part's input and output
data are byte-identical. They cover the sum alone limited with both branches in range, branch B alone
limited (branch A's channel turned by 180 degrees, so that no sum limits), a read in the cycle of a
limited sum and clears in the cycles of limits of branch B alone and of the sum alone (set wins), a
core reset inside branch B before its first limited sum (later sums not counted), a core reset while
the port sends (sums already written stay counted), and a memory test and a window move with the flag
set. Checks were added after branch B of the SOFT_GAIN 6 symbol (neither branch nor sum limits) and of
the symbol with every subcarrier erased at SOFT_GAIN 15 (erased subcarriers with large values). No
symbol has a cycle in which branch B and the sum limit together with enough quiet after it for a read,
so the clear in such a cycle is not reached.

The testbench code is unchanged and keeps every check. These expectations of the committed cases
change:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Case line
     - Before, after
     - Reason
   * - ``clipped/events.hex`` line 7, read at pair 2,409
     - clear, set
     - Branch B of the SOFT_GAIN 10 symbol limits 93 soft bits and 999 sums.
   * - ``clipped/events.hex``, a clear at pair 4,619 added
     - none, write 0x0020
     - Keeps the committed timed read of the third symbol, which pins the cycle of branch A's first limited soft bit, expecting clear.
   * - ``clipped/params.hex`` lines 1, 3, 7, 8, 10
     - 14,459, 32,680 pairs; 6, 12 symbols; DEV_A and DEV_B of the last symbol; final flag 0, 1
     - The six added symbols.
   * - ``mbist/params.hex``, ``window_short/params.hex``, ``reset_pipe/params.hex`` line 10
     - final flag 0, 1
     - At SOFT_GAIN 8 some sums limit (5 to 19 in each) while both branches stay in range.

On the patched copy every run of the testbench passed in the simulator (12 of 12), the latency figure
stayed 24,875 cycles and the new assertion never fired. The new cases failed on release 2.1's RTL
(``erasure,clipped`` at the read of pair 2,409; ``mbist``, ``offset,window_short`` and
``reset_core,reset_pipe`` on the final flag). Mutants of the new lines, each run by hand on the
``erasure,clipped`` run: ``sum_step`` stuck at 0, the delay one stage short (both caught by the
assertion, and with the assertion removed by the reads at pairs 2,409 and 19,439), ``sum_limited``
stuck at 0 and its term dropped from clip_event (both caught at pair 17,529, the sum alone) were
killed. ``erase_t`` left out of ``sum_limited`` survives: an erased branch B gives the sum branch A's
soft bit read back from the buffer, which is always in range, so it differs only with a faulty buffer
during reception, which no run models. The fault ``clip_sum_unqualified`` (the sum's limit without
branch B's step) fails the clipped run with 9 SPI errors.

Sign-off of release 2.2
-----------------------

``make signoff`` ran from a clean checkout of commit 5065988 with ``build/`` a link to an empty folder
outside the checkout (run r22c, 03:52 to 05:02 UTC on 2026-12-24 on a 15-core machine, exit 0 with
"release 2.2: every step passed"; its logs are in ``build/release_2_2/logs``). Each step and its result:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Result
   * - base, start
     - release 2.1's layout rebuilt at its pinned eight threads; its final DEF's sha256 equals the one in
       ``handoff/manifest.tsv`` (540eefd7...)
   * - eco
     - patched copy and its synthesis, plan, edit, route, finish and GDS at four threads: 22 nets changed,
       0 outside the plan's list, the DEF equal outside NETS; fill and masks as above; the kit's density
       deck passes
   * - handoff
     - ``handoff/release_2_2/`` rewritten equal to the committed files
   * - signoff (``--release``)
     - **SIGNOFF PASS iboc_chip-release_2_2: 33 passed; not applicable: levels**
   * - record, receive, power
     - the recorded figures (rows ``iboc_chip-release_2_2`` in ``runs/signoff.csv``); busy receive
       36.28 mW, drop 0.306% VDD and 0.252% VSS; over the symbol 6.7849 mW, idle part 5.1697 mW
   * - scan-shift, fourstate
     - 6 chains, 0 bits wrong; no output or control output unknown after reset
   * - backend-checks
     - 8 spares in use; 696 of 45,250 instances left as spares (1.54%), 570 gates and 126 scan
       flip-flops, farthest core cell 159.5 um; decap 4.78%; own drop at 1.25 times the load: receive
       36.1 mW, 0.38% VDD and 0.27% VSS, memory test 64.4 mW, 0.47% and 0.26%
   * - gating
     - 12 of 12 runs of the patched testbench with identical ports, gates as built and open
   * - picture
     - ``runs/release_2_2.png``: 8 spare cells in use, 22 nets, 1,436 um of wire
   * - port-skew
     - on the run's three sign-off SPEFs, below
   * - flat-timing
     - after sign-off's report: every mode and corner equal to sign-off's slacks

Sign-off's own lines, from its log (excerpt)::

    PASS  rebuilt      9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       16 of 16 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          27 of 27 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS iboc_chip-release_2_2: 33 passed; not applicable: levels

``[frozen]``: logic (0 changes outside the three cells that ``except`` names: ``clip_event``, with its new
input through the moved pins of ``_64579_``, and the two spare flip-flops that become
``sum_step_delay``), base_layers, placement, pins, pin_order, outline, clock_tree, and Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2: 0 changes each. Goals: cells added, removed,
resized and moved 0; nets rerouted 22 of at most 22; latency 24,875 cycles. Equivalence proves the ECO
netlist equal to the patched RTL's synthesis: 22 outputs, 3,359 registers' next states, clocks and
resets, 2,642 macro inputs.

.. list-table:: Release 2.2 against release 2.1 (both from make signoff on a clean checkout)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (7dc2449)
     - Release 2.2 (5065988)
   * - Setup, func and mbist, slow; hold, fast
     - +0.571 ns; +0.032 ns
     - +0.571 ns; +0.032 ns
   * - Port skew in shift, slow, typical, fast
     - 0.172, 0.213, 0.202 ns
     - 0.172, 0.213, 0.202 ns
   * - Port skew in func, slow, typical, fast
     - 0.092 ns at slow
     - 0.092, 0.054, 0.053 ns
   * - Receive over the symbol; idle part; busy
     - 6.785 mW; not recorded; 36.3 mW
     - 6.785 mW; 5.170 mW; 36.3 mW
   * - Memory test power; drop
     - 64.3 mW; 0.372%
     - 64.3 mW; 0.372%
   * - Coverage, lines and branches
     - 97.72%, 96.15%
     - 98.00%, 96.19%
   * - Mutants, control
     - 96.7%, 95% (survivors 26 and 99)
     - 96.7%, 95% (survivors 26 and 99)
   * - Faults
     - 10 of 10
     - 10 of 10 (``clip_sum_unqualified`` in place of ``clip_unqualified``)
   * - Synthesis cells; registers
     - 35,545
     - 35,593; 3,359
   * - Die; placed cell area; wire
     - 7,745,089 um2; 643,032 um2
     - 7,745,089 um2; 643,032 um2; 3,372,278 um
   * - Spares left; decap
     - 704 (1.56%); 4.78%
     - 696 (1.54%); 4.78%

The symbol power is unchanged to the fourth figure: the new gates switch only with the weighting's
decisions and the two flip-flops only with the buffer's read enable, a few microwatts against 6.785 mW.
The two survivors of sign-off's mutant draw are the same as release 2.1's and are proved equivalent by
the project's proofs (``make proofs``), which sign-off does not read.

A first run of the same kind at b5d014e (r22) ended sign-off in SIGNOFF PASS with the same 33 checks
and the same figures, and failed one own step: the gating check stopped on its first run, because the
patched copy's plusargs hold the cases path and the record's file name took its slashes. In the same
run the flat timing step ran beside sign-off before the report it compares with existed, and passed
printing "no sign-off report to compare with". Commit a70248a names each run of a copy by its
description, and 5065988 makes a release wait for the report and fail without it; the gating check then
passed 12 of 12 on r22's build and flat timing equalled sign-off's there, before r22c was started.

Rebuilt on main
---------------

Once release 2.2 was folded into the sources and the core took the parameter BRANCHES, main's RTL no
longer builds release 2.1's layout, and the lock holds the single-tuner derivative's limits, which
release 2.2's commit lacks. ``make release-2.2`` on main (``flow/release_2_2.mk``) therefore takes both
layouts from their own commits: it clones release 2.1's commit (7dc2449) and release 2.2's (5065988)
into ``build/release_sources``, builds release 2.1's layout in the first with its own make file at
eight threads, checks its final DEF against the checksum in ``handoff/manifest.tsv``, and runs the ECO
and the hand-off views in the second with release 2.1's layout as its start. Sign-off runs from this
project's root with ``signoff/iboc_chip_release_2_2.toml``, whose design description is the patched
copy's with its paths given from the root (``scripts/prefix_design.py``) and whose faults' patches are
the tree's with their file names given the copy's folder (``scripts/prefix_patch.py``); each of the two
scripts was seen to fail on a bad input (an absolute path, a file line without its ``a/`` side). The
project's own checks run in release 2.2's tree on the parasitics and report of that sign-off run.

The first attempts on main stopped early and changed the make file, not the design: the trees were
first archives without a repository, and release 2.2's ECO copies its sources from ``git archive
HEAD``, so the trees are now clones checked out at their commits; release 2.2's tree then lacked its
own timing view of the pad ring, which its hand-off reads, so the ECO step writes it first. A tree link
back to the shared build folder was dropped before any sign-off ran, since sign-off copies the build
folder for its faults.

The run r22m (``make release-2.2`` on main at 6f5c44a, 06:26 to 07:21 UTC, sign-off at six cores)
rebuilt release 2.1's layout with its final DEF equal to the handed-over checksum (540eefd7...), ran
the ECO, wrote the hand-off views and ended the whole sign-off run at the release bars in SIGNOFF PASS
(33 checks passed, frozen 16 of 16, rebuilt 9 of 9, faults 10 of 10; levels not applicable); every
other step passed. Its figures equal r22c's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22c (clean checkout of 5065988)
     - r22m (main, from the release commits)
   * - Setup, func and mbist, slow; hold, fast
     - +0.571 ns; +0.032 ns
     - +0.571 ns; +0.032 ns
   * - Synthesis cells; placed cell area
     - 35,593; 643,032 um2
     - 35,593; 643,032 um2
   * - Memory test power (sign-off's load)
     - 64.28 mW
     - 64.28 mW
   * - Receive over the symbol; idle part; busy
     - 6.7849; 5.1697; 36.285 mW
     - 6.7849; 5.1697; 36.285 mW
   * - Port skew shift; func (slow, typical, fast)
     - 0.172, 0.213, 0.202; 0.092, 0.054, 0.053 ns
     - 0.172, 0.213, 0.202; 0.092, 0.054, 0.053 ns
   * - Scan flush; four-state; gating check; flat timing
     - 0 bits wrong; none unknown; 12 of 12; equal
     - 0 bits wrong; none unknown; 12 of 12; equal
   * - Decap
     - 4.78%
     - 4.78%

The equivalence of main's two-branch RTL (BRANCHES = 2) with release 2.2's patched RTL is a separate
step, ``make equivalence-release-2.2``: the patched RTL (the tree of commit 536f130, the fold) is
synthesized by the project's synthesis script, and main's RTL is proved equal to that netlist, with
scan_en held at 0 and the registers matched freely; a copy of the netlist with one gate changed ends in
a difference (``make equivalence-release-2.2-mutant``), and release 2.1's RTL gives no proof.
