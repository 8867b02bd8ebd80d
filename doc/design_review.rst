Design review
=============

The review of the plan, made before design work from the requirements and the plan alone, worked concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets. It confirmed the symbol schedule, a conflict-free mapping of the transform onto four single-port banks, SRAM reads closing at the slow corner, the port budgets, the core outline and the pad count of 69 (13, 15, 25 and 16 a side). A second review of the plan added cases S1 to S5. Each finding below gives the failing case, its severity, the fix, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset synchronizer clocked by spi_sclk loses the first two edges of the first frame after rst_n, so the first write lands shifted or is dropped.
     - serious
     - The spi_sclk domain holds only the shift register, the bit counter and holding flops. The shift register and counter are reset while spi_cs_n is high. The register file is in clk.
     - ``spi``, ``reset_chip``: first write and read after rst_n and after each reset alone.
   * - R2
     - Decision-directed references make H and -H both stable. After reset or BIST about half the partitions can lock on -H and their soft bits stay inverted at full weight.
     - serious
     - State words are initialized after every reset and BIST run. References are detected differentially and the absolute sign comes from the sync positions of the reference block. An estimate that disagrees in sign with the raw estimate restarts from it.
     - ``sign`` (channel phase jump of 180 degrees), ``mbist`` (start from the BIST background), model test of sign recovery.
   * - R3
     - A window move of d samples turns bin k by 2 pi k d / 2,048. For d = 1 every bin above 512 turns by more than 90 degrees and the estimator locks on -H.
     - serious
     - During the skipped symbol the transform engine turns every stored estimate by the twiddle for k d, for \|d\| up to 16. A larger move initializes the state.
     - ``offset``: moves of +1, -1, +2 and +17 samples.
   * - R4
     - With bist_en as a plain mode bit, A_BIST_EN changes next to a functional access, and March C- leaves the macros holding its background, so the following symbols are wrong.
     - serious
     - The BIST hold stops the datapath with its memory enables low around every change of A_BIST_EN. Leaving BIST runs the initialization and discards the symbol in flight.
     - ``mbist``: BIST in mid-traffic, then reception checked against the model.
   * - R5
     - A reset of the tuner receiver alone drops the toggle and the core takes the held word as a new sample. A core reset alone accepts the last sample twice. Either slips the window silently.
     - serious
     - The receiving side loads its history flop from the synchronizer while the sender or itself is in reset, discards the symbol in flight and sets STATUS.timing_lost.
     - ``reset_tuner``, ``reset_core``, ``reset_chip``, each in mid-traffic with an access in the first cycle after the reset ends.
   * - R6
     - A sideband mode change between the two branches' post-processing adds soft bits of different subcarriers and drains a frame of the wrong length.
     - serious
     - All per-symbol configuration is latched at the symbol boundary and used by both branches and the drain. Partitions that a change adds start from initialized state.
     - ``modes``: changes at several points within a symbol, narrowest to widest and back.
   * - R7
     - With reads on even cycles and writes on odd ones, a write-back five cycles after the registered read lands on a read slot of the same macro.
     - minor
     - Write-back exactly four cycles after the registered read, with the recursions in one of those cycles.
     - Assertion in the post-processing RTL that no state macro is read and written in one cycle, active in every run.
   * - R8
     - With spi_miso launched on the rising edge, a read's first data bit cannot depend on the last address bit captured at the same edge.
     - minor
     - A read frame has eight turnaround bits between address and data.
     - ``spi``: reads of every register, first read after reset.
   * - R9
     - No output pad's Liberty capacitance limit admits the 5 pF board load, and the 4 mA pad misses its transition limit.
     - minor
     - Outputs use 16 mA pads, whose tables reach the load, and their pad pins are listed as macro pins held to the tables' range.
     - Sign-off electrical check.
   * - R10
     - The 1.6% drop limit is 2% / 1.25 only for the heavier load. All-macro BIST draws far more than receive.
     - serious
     - Sign-off's power workload is the ``mbist`` run, and the grid is sized from its map. The project's IR script evaluates both loads at 1.25 times against 2%.
     - Sign-off ir on the ``mbist`` run, and the project's IR script on ``workload`` and ``mbist``.
   * - R11
     - Strips of 910.5 um leave 1,079.5 um for both logic bands with no halo. At a 40 um halo the turned twiddle macro does not fit in its band.
     - serious
     - Bands share 1,079.5 - 4 h um with h = 20 um, and the twiddle halo is at most 30 um. The outline is kept and the arrangement revised if needed.
     - Floorplan check in CI, and global route without overflow.
   * - R12
     - At a 2,700 um die only 35 um remain between the core and the pad ring, too little for the core ring.
     - minor
     - About 100 um for the ring and wires on each side, so the die is about 2,830 um.
     - Floorplan check, and the die size against the outline derivation in the specification.
   * - S1
     - Raising spi_cs_n right after the last bit of a write clears the shift register before the core has captured it, so the register takes zeros or a mix.
     - serious
     - The completed frame and its toggle are copied on the last spi_sclk edge into holding flops that only rst_n resets.
     - ``spi``: a write with spi_cs_n raised immediately after bit 31.
   * - S2
     - The variance is updated from a decision error that contains the spillover, so under steady interference the variance rises until erasure switches itself off.
     - serious
     - The spillover estimate is subtracted from the error power before the variance recursion, limited at zero, and the variance is kept at 1 or more.
     - ``erasure``, and the model test with signal 100, noise 1, spillover 20 and ratio 4.
   * - S3
     - 1/(variance + spillover) applied to equalized symbols is not the branch's SINR, so a weak branch spoils the sum.
     - serious
     - Soft bits are the components of conj(H) Y / (V + S), with Y the unequalized bin and both powers measured at that bin.
     - ``workload`` with unequal branch gains, bit-exact against the model.
   * - S4
     - A symbol skipped for a window move is missing from the output, so a host that counts sb_sym_start shifts its deinterleaver.
     - serious
     - A skipped symbol is sent as the mode's full count of zero soft bits with sb_sym_start.
     - ``offset``: each move gives one zero symbol in order.
   * - S5
     - A core datapath reset one cycle after sb_clk rises shortens the sb_clk pulse, and data can change inside the host's setup window.
     - serious
     - The sb_clk divider is reset by rst_n alone. A datapath reset clears sb_valid, sb_sym_start and sb_data only at the next falling edge of sb_clk.
     - ``reset_core``: the soft-bit monitor checks sb_clk's shape and that outputs change only at falling edges, in every run.

Findings after the first release
--------------------------------

The release layout that first passed sign-off was read again against the plan. These findings were
fixed on the rebuilt layout, or written down where no fix is due.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - In shift every flip-flop takes scan_en and is a port register. The tuner and SPI flip-flops were clocked through the test clock muxes, hung on a leaf of clk, up to 1.263 ns from the mean (limit 0.300 ns).
     - serious
     - Lockup latches beside their launching flip-flop, and a test clock line of its own to each mux, delayed to the clk registers' mean (specification, Clocks and resets).
     - ``make port-skew``, 0.241 ns at slow; ``runs/test_clock_mux.rst``
   * - C2
     - A standard mode 0 host changes spi_mosi and spi_cs_n after the falling edge of spi_sclk, which the constraints never timed. On the first release layout such a host at 20 MHz missed by 4.7 ns, because shift mode's hold repair had put 7.6 ns of delay on spi_mosi.
     - serious
     - The falling-edge launch is timed with the same 40% budget, and in shift the tester holds the tuner and SPI inputs for 10% of the period, so that no hold delay is needed on them.
     - sign-off slack on the rebuilt layout; Interface specification, SPI
   * - C3
     - The constraints' minimum output delay of 0 on spi_miso promised the host no hold time.
     - minor
     - spi_miso is constrained to hold 2 ns after the rising edge of spi_sclk; the fast corner gives 2.196 ns on the first release layout.
     - sign-off slack (output hold); Integration notes
   * - C4
     - The project's IR script, on estimated activity, put receive (101 mW) above the memory test (84 mW), against sign-off's 44.3 and 70.1 mW.
     - minor
     - The script runs on the testbench's activity of the final netlist over the same intervals; the estimate is a floorplanning figure only.
     - ``make backend-checks``; ``runs/ir_activity.rst``
   * - C5
     - The flow times with the kit's standard-cell Liberty and sign-off with the flow platform's copy, 0.3 ns apart on the worst path.
     - minor
     - Measured at every corner and written down; the kit's pin capacitance ranges are the cause, and the flow keeps the more pessimistic views.
     - ``runs/flow_views.rst``
   * - C6
     - In the simulator without specify blocks every SPI read returned zero, and a random two-state start lost the first SPI write.
     - minor
     - The testbench had held rst_n low from time 0, so the SPI holding flops never saw a reset edge. It now has a power-up sequence, and its SPI host samples 5 ns before the rising edge and checks the data window.
     - ``make bench-sim`` with -nospecify and from random two-state starts

Review of the release 1.1 plan
------------------------------

Release 1.1 adds STATUS.clipped as a change in metal only on the layout of release 1.0. A reading of
its plan against the requirements and the release netlist found these faults before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The ECO's copy took only the RTL, testbench, documents and design description, so its testbench would have played release 1.0's cases. The testbench has at most twelve runs, and all twelve are taken.
     - serious
     - The copy also takes the reference model and the tests, and every run of its testbench is pointed at the copy's cases. The new case joins the erasure run.
     - ECO bench, run ``erasure,clipped``; a word changed only in the copy's cases fails the bench
   * - E2
     - RTL written before the edit is known can't be matched by the placed spares, and a wire across the transform strip from a combinational limit decision can't meet timing.
     - serious
     - The edit is planned on the release netlist first (release 1.1's planner, in its commit 0587b26), and the RTL patch has exactly its registers. The qualified event is registered beside the weighting, so the only wire between the bands starts at a register. Branch B's send strobes exist only in the north band, so only branch A's limits are observed, as the specification says.
     - sign-off equivalence of the ECO netlist with the patched RTL; slack through the new nets
   * - E3
     - A branch A soft bit can't be followed to the branch sum across a core reset or a memory test between the branches.
     - minor
     - A branch A soft bit counts when the buffer takes it. clip_event and the buffer's write enable are registered from the same strobe and reset together, and the flag is on rst_n alone.
     - case ``clipped`` (core reset between the branches, then a memory test)
   * - E4
     - The router moves neighbours' wires, so the rerouted-nets goal can't hold (release 1.0's one-inverter ECO rerouted four nets for three).
     - serious
     - Every net outside the plan is held as special wiring in a scratch session, only the plan's nets are routed, and their wiring is spliced into the edited layout. The goal is the plan's own net count, set before the run.
     - ECO finish stage's net comparison; sign-off goal nets_rerouted
   * - E5
     - make signoff, the project's own checks and the hand-off wrote to fixed folders for one configuration, so the ECO's checks would have read release 1.0's parasitics and reports.
     - serious
     - Folders are make variables, the ECO has its own sign-off configuration with a recorded run, and make release-1.1 runs its checks and hand-off in folders of its own. Release 1.0's commands are unchanged.
     - make release-1.1; make signoff for release 1.0

Review of the release 2.0 plan
------------------------------

Release 2.0 cuts the receive power averaged over a symbol by clock gating, as a new revision of every
layer with release 1.1's function. A reading of its plan against the requirements and the release 1.1
design, flow and records found these faults before any work on it. Register counts were estimates
from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The sequencer has no bist_en and is held in reset from one cycle after the memory test engine raises hold, so a gate that the sequencer opens never lets the engine see bist_en, and hold never falls.
     - serious
     - The engine's gate opens on the synchronized bist_en or the engine's hold, both flip-flops of the chip-reset clk domain, and never on the sequencer.
     - runs ``mbist`` and ``memory_fault`` on the RTL and both netlists (sign-off bench and gatesim); BIST started in mid-traffic in run ``mbist``
   * - P2
     - The transform engine's and post-processing's starts are one-cycle pulses. An enable registered from the sequencer rises one edge late and the unit never starts; a start delayed instead moves branch A's soft bits by a cycle, which the locked ``clipped`` case fails.
     - serious
     - Each unit's enable is its start pulse or its own busy and done state, combinational into the gate, so the unit's first edge sees the start. The gates open with the initialization start after reset. The schedule is the same to the cycle.
     - every bench run on the RTL and both netlists, symbol latency 24,875 cycles; ``make gating-check`` (ports equal with every gate open, and fails on ``tests/faults/gate_enable_late.patch``)
   * - P3
     - In shift scan_en reaches every gate's test enable, which has setup and hold checks, so every gate is a port register, and a unit gate arrives about 0.9 ns before the mean of the port registers, against the 0.300 ns bound.
     - serious
     - The 0.300 ns bound is the specification's own, for flip-flops and latches that capture data. Each gate's test enable is held by its own setup and hold check in shift, and the port-skew script reports the gates apart with their arrivals. Sign-off's clocks check applies unchanged.
     - ``make port-skew`` at three corners; sign-off clocks and slack (gating checks) in shift
   * - P4
     - Scan stitching grouped flip-flops by the net on their clock pin, so each gated net would be a domain of its own, handed whole to one chain.
     - serious
     - Flip-flops are grouped by their root clock, traced back through gates, buffers and the test clock muxes, so gated flip-flops join the main snake. The chains stay six, within one of each other.
     - chain lengths in the floorplan check; ``make scan-shift`` on the final netlist
   * - P5
     - The tree builder's leaves include a buffer-driven net whose only non-buffer load is a gate, so a macro's clock pin could hang on the net that feeds a unit's gate, about 0.6 ns before its output registers.
     - minor
     - Only nets whose non-buffer loads are flip-flops are leaves for the macro clock pins.
     - the clock-tree stage's report of macro pin arrivals against their output registers; sign-off slack at the macro pins
   * - P6
     - The idle part of a symbol is about 273,500 cycles, and a power check that can't run 302,400 cycles can't run that part either.
     - minor
     - The window is measured whole where the power check runs it, else tiled exactly by windows of about the busy window's length. Sign-off's check ran the whole window.
     - ``make power-baseline`` and ``make power-symbol`` (``runs/power_recovery.rst``)
   * - P7
     - A window that ends at the slowest symbol's busy_end_ns moves between symbols on a one-cycle difference, and 302,400 clk cycles are 81 cycles longer than the testbench's symbol, so two releases could be measured on different windows.
     - minor
     - The window is 2,160 sample periods of the testbench's sample clock, fixed in absolute times from release 1.0's workload run around its second processed symbol, and used for both releases.
     - ``flow/power.mk``; ``runs/power_recovery.rst`` names the window

Findings after release 1.1
--------------------------

The runs and documents of release 1.1 were read again. These findings are answered by release 2.0,
or written down where no fix is due yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - F1
     - ``make signoff`` built release 1.0 only, while every level is to be rebuilt with its ECOs.
     - serious
     - Release 1.1's function is folded into the sources, so ``make signoff`` builds the whole current release. Releases 1.0 and 1.1 are rebuilt from their own commits.
     - ``make signoff`` of release 2.0
   * - F2
     - The specification's Test section described clock gates behind ``clock_gate``, but no release had one and the wrapper stood unused in the file list.
     - minor
     - Release 2.0 has 22 gates, each behind ``clock_gate`` with its test enable on scan_en.
     - synthesis keeps 22 ``sg13g2_slgcp_1``; ``make gating-check``; ``make scan-shift``
   * - F3
     - Release 1.1 changed nine masks where five would have served, and its Metal5 fill moved over most of the die.
     - minor
     - Not yet fixed: the next change in metal only routes on the fewest layers and keeps the start's fill outside the new wires' surroundings.
     - open

Findings after release 2.0
--------------------------

Release 2.0's records, README, specification, flow and pictures were read again. These findings are
answered by release 2.1 (Clock closure run record).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - G1
     - The own port-skew check failed (shift 0.516 ns against 0.300, func 0.374 against 0.192), and sign-off's clocks check passed by 7 ps. The flow had no balance after routing, the spi_sclk test clock line's delay was set against the tree stage's mean, and two gated trees spanned the middle strip.
     - serious
     - The two gates are split in the RTL by band and their registers held on their side at placement; a stage after routing balances every tree, test clock line and memory leaf on an extraction that agrees with sign-off's; the ECO holds the clock network.
     - ``make port-skew`` on the release run's sign-off parasitics; sign-off clocks
   * - G2
     - Setup was +0.215 ns against +0.3 ns. The flow optimized on the kit's Liberty and on an extraction with a tenth of sign-off's via resistance.
     - serious
     - The flow times on sign-off's standard-cell views; the extraction takes the technology's layer and via resistance, scales capacitance by corner and leaves out the pad nets that sign-off's extraction has none of; estimates use values fitted to sign-off's extraction.
     - ``make correlation`` (table before and after in the run record); sign-off slack
   * - G3
     - ``make signoff`` stopped at the first failing own check, and the rest was run by hand.
     - serious
     - Every step runs to its end, the failed steps are listed and the run exits nonzero.
     - The release run's log
   * - G4
     - Spare flip-flops hang on leaves behind clock gates.
     - minor
     - A spare goes on a free leaf only where one with room lies within reach; the hand-off spare list names each spare flip-flop's clock.
     - ``handoff/spare_cells.csv``; sign-off's spare check
   * - G5
     - Hold buffers rose from 1,537 to 2,247 with no record of where.
     - minor
     - ``make hold-buffers`` counts them by stage and unit. Release 2.0 had 2,966 (cts 942, route 961, ECO 1,063), not 2,247 (run r2b's). Scan enable's hold is met by a delay line at its root, the margins before routing are small since the balance moves the arrivals again, and hold repair pads only ends that miss the margin.
     - Hold buffers and area in the run record
   * - G6
     - The specification called 0.300 ns "the tighter" of two figures; board timing and random two-state starts were not run on release 2.0.
     - minor
     - The specification states 0.300 ns in shift and 2% in func as the project's own bounds, tighter than sign-off's. The port timing script ran on release 2.1's layout with its sign-off parasitics and every port passed (Integration notes, Board timing). The simulator's random two-state starts (seeds 5 and 7, ``make bench-sim`` with ``--two-state=random:N --two-state-module iboc_chip``) passed 12 of 12 runs each with exit status 0; release 1.0's exit-1 finding did not recur.
     - Specification, Clocks and resets; Integration notes; the simulator's random starts

Review of the release 2.1 plan
------------------------------

A reading of the plan for release 2.1 found the failing cases below. Each fix is in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - Only 38 clk flip-flops are ungated, so the free tree has few leaves; the 128 spare flip-flops can't all hang on them, and free leaves built for them would clock them in every cycle and break the power target.
     - serious
     - Spares stay on their nearest leaves; one goes on a free leaf only where that leaf has a free pin within 30 um; no leaf is built for spares; the spare list names each spare's clock.
     - Sign-off's spare and electrical checks; symbol power
   * - Q2
     - RC can't be calibrated against slacks while the flow and sign-off time with different cell views.
     - serious
     - The views are made equal first, then resistance and capacitance are fitted by layer and via against sign-off's extraction, then clock arrivals and the slacks of the worst paths are compared.
     - ``make correlation``; the run record's correlation tables
   * - Q3
     - The ECO legalizes and reroutes every net of a moved or resized cell, clock leaves too, so hold fixing after a balance moves leaf arrivals.
     - serious
     - The ECO holds every cell and net of the clock network (do-not-touch, placement locked around its legalization), and the skew is measured on the final layout.
     - ``make port-skew`` after the final ECO in the release run
   * - Q4
     - Memory leaves frozen at the tree stage while the balance moves their output registers move slack into the macro input paths.
     - serious
     - The balance retunes each memory leaf to its output registers' arrival in every round and times the paths into and out of every memory in every mode after each round; the ECO repairs what remains on the extraction.
     - Sign-off slack in func and mbist; the balance stage's log
   * - Q5
     - Port skew and flat timing fell back to the flow's single SPEF without a word.
     - serious
     - In the release they require that run's three sign-off SPEFs, print them and fail without them; outside it they say which files they read.
     - ``tests/test_checks.py``: both fail on a folder without sign-off parasitics

Findings after release 2.1
--------------------------

Release 2.1's records, README, specification, clock balance stage, spare list and pictures were read
again. These findings are answered by release 2.2 (Release 2.2 run record), or written down where no
fix is due yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Finding
     - Severity
     - Fix
     - Test or run
   * - H1
     - Control mutant 99 (the twiddle memory's read enable stuck at 1) survived and was answered only by reading the RTL.
     - serious
     - A proof that the transform engine's outputs are equal with and without the mutant, also run on its bad input (Surviving mutants).
     - ``make proofs``; sign-off mutants
   * - H2
     - Mutant 26 of release 2.1's draw (``state == IDLE`` stuck at 1 in ``block_pos``) rested on a bounded proof that was undecided after 25 minutes.
     - serious
     - An induction proof with the specified sample rate as its stated assumption, or the mutant stays listed with each attempt (Surviving mutants).
     - ``make proofs``
   * - H3
     - The worst port skew is at the typical corner (0.213 ns), and the correlation left that corner out.
     - minor
     - The correlation times slow, typical and fast, each mode and corner in its own session. On release 2.1's layout the flow's clock arrivals are within 10 ps of sign-off's at typical and its worst setup and hold within 1 ps. The balance stage still measures the slow corner alone; changing it would rebuild release 2.1, so it is left to the next revision of every layer.
     - ``make correlation`` (Clock closure run record, Typical corner)
   * - H4
     - Hold is +0.032 ns at the fast corner, so a metal-only change that adds a path has almost no room.
     - minor
     - The ECO times every net of its plan in every mode at the fast corner on the placed estimate before anything is routed, and fails on a miss; the finish times them again on the extraction.
     - ``build/release_2_2/edit/timing_check.txt``; ``eco_slack.txt`` of the finish; sign-off slack
   * - H5
     - The flow's worst setup slack reads 0.114 ns pessimistic against sign-off's while R, C, arrivals and hold agree.
     - minor
     - None for a metal-only change; the error is on the safe side. Left to the next revision of every layer.
     - ``make correlation``

Review of the release 2.2 plan
------------------------------

A reading of the plan for release 2.2 found the failing cases below. Each fix is in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R22-1
     - A patch written before the edit is planned fixes registers and cycles that the metal edit may not be able to build. Branch B's output step exists in the release netlist only as the sum word's enables in the post-processing north band, across the strip from clip_event, the weighting's limit decisions and the spare flip-flops of the south gate.
     - serious
     - The planner ran on release 2.1's rebuilt netlist first. Branch B's step is the soft-bit buffer's read enable delayed by two spare flip-flops of the south gate (``sum_step_delay``), and the soft bit's and the sum's limit decisions are tapped beside the weighting, so nothing crosses the strip. The patch has exactly those two registers and keeps clip_event and its cycle. Spares were chosen by the estimated slack from the taps' arrival times to clip_event.
     - Sign-off equiv of the ECO netlist with the patched RTL's synthesis; sign-off slack; the new cases on RTL and netlist
   * - R22-2
     - Every tapped net is torn down and routed again in full, and most nets carry Metal4 or Metal5, so upper masks and fill would change with no check catching it.
     - serious
     - The planner takes only nets whose whole wire lies on Metal1 to Metal3 and keeps clip_event's input net and erase_t, which reach Metal4 and Metal5, by moving the four other inputs of the gate in front of clip_event instead. The ECO's routes are held to Metal1 to Metal3 in its own scripts and fail on any wire above. Frozen layers name Via3 to TopMetal2, and the mask check allows only the drawing and fill of Metal1 to Metal3, Via1 and Via2.
     - Sign-off frozen with layers; ``make metal-eco-masks``; sign-off slack at fast
   * - R22-3
     - A core reset or memory test after branch B has written the sums discards the symbol, and the flag stays set; erasure is per branch.
     - minor
     - The specification says "written to the transform bank" and "not erased in the branch whose word was limited".
     - The new cases with a core reset during branch B's post-processing and during the port's send
   * - R22-4
     - The locked clipped case expects the flag clear through branch B at SOFT_GAIN 10, its SOFT_GAIN 6 sums may now limit, and every testbench run is already taken.
     - minor
     - The record names each changed expectation; the new cases are symbols added to existing runs.
     - The patched testbench on RTL and netlist
   * - R22-5
     - Keeping the start's fill needs a new step: the GDS step redraws each metal layer's fill and puts back only the base-layer fill.
     - minor
     - The start's metal fill is kept and only the squares too near a new shape are dropped, and the density deck runs on the result.
     - ``make metal-eco-masks``; the density step of the ECO; sign-off DRC

Review of the single-tuner derivative plan
------------------------------------------

The single-tuner derivative ``iboc_single`` shares the RTL of ``iboc_chip`` through the core parameter
``BRANCHES``. A reading of its plan against the requirements, the specification, the interface
specification, the pad list, the front end, post-processing, testbench and make files, the release 2.2
patch and the lock found the failing cases below. Nothing was run for the reading. Each fix is in the
derivative's plan. Entries in brackets name runs that are still to be made.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Folding the release 2.2 patch into the sources changes the expected final flag of the ``mbist``, ``window_short`` and ``reset_pipe`` cases and of the ``clipped`` case, which the lock held as release 2.1's. The bench then fails on the locked cases, or the lock check on the patched ones, on every landing.
     - serious
     - The lock holds both limits files and no longer the testbench or the cases. The two-branch configuration keeps every check of release 2.2's testbench and runs its cases as patched, and each difference of main's testbench and cases from release 2.2's patched copy is listed with its reason.
     - Sign-off lock and bench of ``signoff/iboc_chip.toml`` on main (CI at 6a8f1d8: 12 of 12 runs, latency 24,875 cycles); the list of differences from release 2.2's testbench and cases in ``tests/cases/README.rst`` (only ``tb/iboc_tb.sv`` and that file differ; every two-branch case file is unchanged)
   * - D2
     - Release 2.2 can no longer be rebuilt. From its own commit its sign-off fails the lock check, because the lock now holds the derivative's limits file, which that commit lacks. On main the ECO's make file would apply the patch to sources that already hold it, and a base built from main's RTL with ``BRANCHES`` would miss release 2.1's DEF checksum.
     - serious
     - Release 2.1's base and release 2.2's ECO are built from sources taken from their own commits into the build folder, and signed off from the project's root against the current lock. The two-branch configuration of main's RTL is held to release 2.2 by equivalence with the synthesis of release 2.2's patched RTL and is not laid out again.
     - ``make release-2.2`` on main: base DEF checksum equal to the hand-off manifest, SIGNOFF PASS with frozen (runs r22m at 6f5c44a and s1c at 6a8f1d8, ``runs/release_2_2.rst``, Rebuilt on main); ``make equivalence-release-2.2`` (main's two-branch RTL against that synthesis) and ``make equivalence-release-2.2-mutant`` (the same check must fail on a copy of the netlist with one gate changed), both passed in s1c
   * - D3
     - The locked testbench instantiates ``iboc_chip`` with tuner B's ports, checks ID 0x1B0C and measures the latency from the later branch, so it cannot elaborate against ``iboc_single``, and locked files cannot be edited.
     - serious
     - The testbench is parameterized by the configuration, and its ID and latency checks follow it. The one-branch cases come from the model for one branch, written from the Interface specification (Single-tuner derivative) and not from the RTL.
     - Sign-off bench, coverage and mutants of ``signoff/iboc_single.toml`` (s1c: bench 11 of 11 runs, lines 98.76%, branches 96.24%, mutants 96.7%, control 95%; the two survivors proved by ``make proofs``, ``twiddle_read_single`` and ``boundary_idle_single``)
   * - D4
     - With one branch neither of release 2.2's flag strobes exists, since there is no soft-bit buffer write and no branch B step. Without a strobe the flag is never set. The buffer's write strobe kept alone would set it from a soft bit one or two cycles before the transform-bank word is written, so a core reset in between would set it for a word that the host never receives.
     - serious
     - The flag's event is the transform-bank write of the word. The I and Q limit decisions of a subcarrier that is not erased are registered in ``clip_event`` together with that write, and the datapath reset clears both (Huangshan-IBOC specification, Single-tuner derivative, Limit flag).
     - The derivative's ``clipped`` case: a core reset that cuts off a limited word's write, a core reset just after it, and a clear in the same cycle as a limit (run ``erasure,clipped`` of the derivative's bench, s1c); the fault ``single_clip_before_write`` is caught by that run
   * - D5
     - The clock gates of the transform engine and post-processing are split north and south in the shared RTL by the two-branch layout's bands. A new floorplan that puts a transform bank or the state address across a strip from the rest of a north gate's registers makes a gated tree cross the strip, against the port-skew bounds (0.192 ns func, 0.300 ns shift), and the shared RTL cannot move a register without changing ``iboc_chip``.
     - serious
     - The derivative's floorplan keeps the partition. Every north-gate register faces band N, and the state macros and the weighting face band S. The first arrangement has cap_a0, cap_a1 and xf2 in the north strip (pins down), xf0, xf1 and xf3 in the middle strip (pins up) with an east channel, the twiddle macro turned in band N, and state_a_lo and state_a_up on the south edge (pins up).
     - Pictures and congestion of the derivative at placement and global route (``runs/placed_units_iboc_single.png``, ``runs/congestion_iboc_single.png``; ``runs/single_first_pass.rst``); the floorplan check fails a split gate's register off its side; ``make port-skew`` of the derivative at every corner on sign-off's parasitics of s1c: func 0.128, 0.076, 0.047 ns and shift 0.107, 0.096, 0.102 ns
   * - D6
     - On the plan's own figures the pad ring binds: the east side needs a die of 2,480 um against about 2,430 um at 56%. The starting utilization is then about 53%, and a floorplan check that holds 0.56 fails the derivative.
     - minor
     - The specification derives both needs from the synthesized netlist and the pad list and states which one binds. The flow's floorplan check holds the derivative to that utilization.
     - Floorplan check of the derivative in CI and ``make utilization`` in s1c (0.5233 against 0.523); Huangshan-IBOC specification, Single-tuner derivative, Frame
   * - D7
     - 23 pads at 80 um fill the east side and leave no room for a filler between two supply pads.
     - minor
     - The east side's two IOVDD and two IOVSS pads are placed apart among the outputs, and every supply pad that can move is on another side.
     - The derivative's pad list; sign-off DRC and LVS of the derivative (s1c: DRC 3 of 3, LVS 25 of 25)
   * - D8
     - The two state macros side by side leave a gap of only 16 to 66 um for the scan pins.
     - minor
     - The state macros sit at the two ends of the south strip, which leaves 70.40 um between them, kept free of cells for the scan wires. Their routes are checked at global route, and the arrangement is revised if they do not fit.
     - Global route of the derivative: 12 gcell edges over the adjusted capacity at the second global route, all with free tracks, none at the scan gap; detailed route 0 violations (s1c)
   * - D9
     - The front end's broken-pair rule and STATUS.timing_lost were stated for two branches only.
     - minor
     - Both are restated for one branch, case by case (Interface specification, Single-tuner derivative, Front end with one branch).
     - The derivative's ``reset_core``, ``reset_pipe``, ``reset_tuner`` and ``reset_chip`` cases, each reset alone in mid-traffic with an access in the first cycle after it ends (s1c, and CI)
   * - D10
     - A second top level roughly doubles CI's flow, equivalence and early checks against the aim of 20 minutes a landing.
     - minor
     - CI runs the two configurations side by side, each on seven cores of its own; the derivative's layout stages stay in make signoff
     - ``.ci/run`` at 6a8f1d8 with an empty HOME: 12 min 41 s, while make signoff ran beside it

Review of the derivative's first pass
-------------------------------------

A reading of the derivative's first pass (records, documents, constraints, settings and pictures at
606f8e3, without a build folder) found the failing cases below. Each fix is in the derivative's release
1.0, and each run named is the release run sr1c (``make signoff`` at e3487ae) unless another is given.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The frozen outline is not held: the derivative's settings leave the core side empty, so each run derives the outline from its netlist. A frozen core side of 1,639.68 um stops the floorplan, and 1,640 um rounds to a 2,484 um die, above the die-area goal of the locked limits.
     - serious
     - The settings give the die side and the core's width and height, the floorplan stops on figures that give another die, and the floorplan check holds the placed die, offsets and core to them.
     - Sign-off's die_area_um2 goal at the release bars (6,150,400 um2); the floorplan check's test, which now fails on the two-branch layout's outline; CI's floorplan check of the derivative
   * - V2
     - The derivative has no hand-off or integration notes: its board timing points to release 2.1's die, the bonding ranges are the two-branch chip's, the latency is given as about 25,000 cycles, and make single has no port timing run.
     - moderate
     - The port timing run on the release layout's sign-off parasitics is a step of make single; the integration and hand-off notes have a section on the derivative with its own figures; the interface specification points to them.
     - ``make single`` port timing step; sign-off rebuilt 8 of 8 for ``handoff/iboc_single/``
   * - V3
     - The derivative's symbol power (4.394 mW) was taken on a window without a soft-bit drain, unlike the two-branch chip's.
     - minor
     - One window rule for both configurations in the specification (Power): one symbol ending at the second processed symbol's sb_sym_start. The two-branch chip's window already follows it and did not move.
     - ``make power-symbol`` of the derivative: 4.515 mW
   * - V4
     - The derivative's five layout faults had never run.
     - moderate
     - The derivative's sign-off in make single runs at the release bars, which plants them.
     - Sign-off faults: 10 of 10 caught, the five layout faults among them, at their first run
   * - V5
     - The derivative's constraints were a copy of the two-branch chip's, so a fix to one could miss the other.
     - minor
     - One source, ``constraints/iboc.sdc``; each top's file gives only its tuner ports and reads it.
     - ``make compare-constraints``: both tops' constraints in every mode, with ideal and propagated clocks, equal to those of 9e9fd84 (``runs/single_release.rst``); CI's flow and early checks of both tops

Findings after release 2.2 and release 1.0 of the derivative
-------------------------------------------------------------

A reading of the released design against the requirements and the interface specification found the
faults below in the function, the checks and the exceptions. Each fix is in release 2.3 of ``iboc_chip``
and release 1.1 of ``iboc_single``, built from the same sources.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Word selects aligned, tuner B's sample of slot m cut by an early word select. Tuner A's sample m waits, and at the next edge both samples arrive in one clk cycle. The waiting branch tested B's arrival first, paired A's sample m with B's sample m + 1 and never broke the pair: timing_lost stayed 0 and every later pair joined samples one slot apart. With each toggle behind its own synchronizer, the outcome also hung on which toggle reached clk first.
     - serious
     - Arrivals less than four clk cycles apart are one tuner_bclk edge. A pair with a sample from an earlier edge is formed four cycles after the later arrival, so a second sample of the waiting branch within that window breaks the pair, and the samples of the breaking edge are position 0 (Specification, Sample pairing).
     - ``pairing`` (cases ``pairing_cut_b``, ``pairing_cut_a``); unit bench ``pairing_tb`` with either toggle one and two cycles ahead
   * - W2
     - A hybrid signal with the sidebands 20 dB below a 70 kHz host: DEV_A and DEV_B read 39% to 82% above the host's 6,164 units, because the peak of single step angles takes the sidebands' phase modulation. The spillover reach then erased about half the branch decisions.
     - serious
     - The mean step over blocks of 16 pairs, whose error from the sidebands and noise is that of two samples over 16; its peak over the symbol is DEV (Specification, Deviation measurement). The latch cycle does not move.
     - ``sign`` (case ``deviation`` in both configurations, DEV within -1% to +5% of 6,164); unit bench ``deviation_meter_tb``
   * - W3
     - spi_cs_n rising just after rising edge 31 cleared the frame flops that feed the holding flops; with the constraints' zero minimum input delay the clear reached them in their hold window. Timed with the clear arcs (which nothing enabled), the hold was -0.029 ns on one layout and +0.009 to +0.055 ns on others.
     - serious
     - The ECO repairs the holding flops' hold with the timer's clear arcs enabled, to 0.15 ns. A clear through a reset synchronizer on clk would hold by construction, but spi_cs_n's path into clk keeps its 20 ns budget after spi_sclk, which no bound within one core period can meet, so sign-off's constrained check fails on it; it was withdrawn.
     - ``make port-timing`` with the clear arcs enabled, in every mode and corner; unit bench ``spi_tb``
   * - W4
     - The crossing waiver of rst_n into the SPI slave said that the holding flops keep no state between frames, and covered the frame flops too; the comment on the rst_n bound left out the frame flops and the tuner reset request gate.
     - minor
     - A waiver for the holding flops with the reason that their enables are low at rst_n's release, another for the frame flops held by their clear, and a true comment.
     - sign-off crossings

Findings after release 2.3 and release 1.1 of the derivative
------------------------------------------------------------

Two faults of the function remained in both configurations. Each fix is in release 2.4 of
``iboc_chip`` and release 1.2 of ``iboc_single``, built from the same sources.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The host of the case ``deviation`` modulated by a stereo multiplex (L on both the L+R baseband and the 38 kHz L-R subcarrier, the 19 kHz pilot at 10%), whose largest deviation at the sample instants is 6,373 units: DEV_A and DEV_B read 60% to 64% of it. The mean step over blocks of 16 pairs is a low-pass filter on the host's frequency with a null at 46.5 kHz and 21% at 38 kHz, so a peak that the multiplex reaches was read near its L+R part, and the spillover reach ended about 75 subcarriers short.
     - serious
     - A low-pass filter of 23 taps on the step angles, flat to 53 kHz and 35 dB down from 125 kHz, and the peak of its outputs over the symbol (Specification, Deviation measurement). The latch moves to 99 cycles after the boundary (50 in ``iboc_single``).
     - ``sign`` (cases ``stereo`` and ``deviation`` in both configurations); unit bench ``deviation_meter_tb`` with the filter restated from the specification
   * - X2
     - A CTRL write with tuner_reset set applied between the step of the pair at position 2,159 and the configuration latch: the symbol whose boundary had passed was never processed or sent. The restart cleared the pending boundary, and the meter's clear kept done low and dropped the DEV latch of the measurement in flight; a skipped symbol's boundary was lost the same way with its zero symbol.
     - serious
     - The boundary, its configuration latch and its DEV latch complete for every symbol whose last pair has stepped, and the restart cancels only the skip that the boundary would start. The meter's clear waits for the measurement in flight. A window move at such a boundary is taken against the offset latched before the restart.
     - ``reset_tuner`` (case ``reset_boundary`` in both configurations: tuner resets 30 and 60 cycles after the edge, 23 and 40 in ``iboc_single``, one at a skipped boundary, and one after a move of 16 that cancels its skip, with STATUS.skipped read); unit bench ``front_end_tb`` with tuner resets and broken pairs from one cycle after the step to one after the latch

Surviving mutants
-----------------

Sign-off's mutant check draws the same mutants in every run. On the release run it passed with 90% of all mutants and 85% of the control mutants killed, and six survived. Each survivor now has a test that kills it or a proof, as listed below. A run of sign-off's mutant check with the testbench's memory models passed with 93% of all mutants (28 of 30) and 100% of the control mutants (20 of 20) killed. Mutants 24 and 26 still survive it: 26 is proved equivalent by the project's own proofs, and 24 is open.

On release 2.1 (release run at commit 7dc2449) sign-off drew its mutants again on the split gates' RTL and passed with 96.7% of all mutants (29 of 30, four more proved equivalent by its own proof) and 95% of the control mutants (19 of 20, one equivalent, one set aside and redrawn) killed. Two survived. Mutant 26 of that draw is ``state == IDLE`` stuck at 1 in the logic of ``u_core.u_sequencer.block_pos``, the open mutant 24 below under a new number. Control mutant 99 holds ``u_core.u_fft.tw_ren`` at 1, so the twiddle macro also reads during the twiddle fill's writes and the read data register behind it loads after them. The engine writes the twiddle memory only in its fill mode and reads it only in its transform and rotation modes, and a valid pipeline step takes ``tw_dout`` in the cycle after the read that it issued, which loads the register again; so the extra loads during the fill should change no port. Both are now proved equivalent by the project's own proofs with k-induction (``twiddle_read`` and ``boundary_idle``, rows 99 and 24 below); sign-off's own proofs did not decide them.

A draw on an intermediate state of release 2.3's sources, with the SPI frame clear through a synchronizer that was later withdrawn, had one more survivor in both configurations: ``frame_addr[0]`` inverted in the SPI slave. Its flip-flop holds between the load at bit 7 and the write at bit 31, so the inverted output toggles the held bit on each of the 23 holding edges and the write inverts it once more, and the written address is the true one. It is proved equivalent on the released SPI slave by ``frame_addr_hold`` (k-induction, depth 40), a miter of ``spi_slave`` and a copy with exactly that mutation; the bad input moves the write to bit 30, where the held bit still reads inverted, and fails at step 32. Release 2.3's own draw keeps only the two earlier survivors (``state == IDLE`` in the sequencer and ``tw_ren``), which keep their proofs.

Test names are runs of the top-level testbench. A proof is run by ``tests/unit/proofs/prove.sh NAME OUT`` with SymbiYosys (PDR), and again with ``bad`` on a copy that breaks what it holds, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - State
   * - 90
     - ``u_core.u_mbist.done`` never reset
     - Killed by ``mbist``: rst_n is pulsed after the memory test, and bist_done and STATUS.bist_done must fall.
   * - 3
     - ``!(SHALLOW[m] && high_2)`` stuck at 0 in the mismatch logic of the memory test, for xf3 (rtl/mbist.sv)
     - Killed by ``memory_fault``. The testbench's memory models (``tb/sram_models.sv``) hold a stuck-at-1 bit in cap_a1, xf2, state_b_up and softbit_buf, then a rising transition fault in cap_b0, twiddle, state_a_lo and softbit_buf, then a stuck-at-1 bit in every macro. Each memory test must end with bist_fail and STATUS.bist_fail set and BIST_MAP equal to the faulty macros, and a test without faults must pass. The mutant leaves bit 7 (xf3) out of BIST_MAP in the test with every macro faulty. This run is also the memory test seen to fail on a bad memory.
   * - 24
     - ``state == IDLE`` stuck at 1 in the logic of ``u_core.u_sequencer.block_pos``
     - Proved equivalent by ``boundary_idle`` (k-induction, depth 12, 1 s). The mutant differs only where a boundary comes while the sequencer is not idle. The proof starts in reset and states the specified sample rate as its assumption: a boundary comes at least 2,160 pairs (302,400 cycles) after the last boundary, skip or reset, a skip at least 113 pairs after the last one, and never in the same cycle as a boundary. The other units are held to their time bounds (a transform done within 12,000 cycles of its start, a post-processing run within 1,200, the port busy in the cycle after its start and for at most 4,100). Counters of the cycles in the current state and job, and invariants bounding each state's time, show that a job lasts at most 42,510 cycles, so every boundary finds the sequencer idle. The bad input cuts the symbol period to 8 cycles in the proof's copy and fails at step 8. PDR on the earlier bounded form had not decided it after 25 minutes, and no test can reach the case within the specified sample rate.
   * - 99
     - ``u_core.u_fft.tw_ren`` stuck at 1 (control mutant of release 2.1's draw)
     - Proved equivalent by ``twiddle_read`` (k-induction, depth 8, 13 s), a miter of the transform engine and the twiddle table with the table's read enable as built and tied to 1. ``tw_ren`` reaches only the table, and its read data only the engine and the memory test, which compares it two cycles after its own read; so equal engine outputs (enables always, addresses and write data where their enables are set) and equal table data where the memory test compares it leave every chip port equal. The proof starts in reset, assumes the memory test holds the engine in reset while it owns the macros, gives both sides the same commands and other read data, and cuts the multipliers free with equal products for equal operands. The bad input, the fill taking its fine twiddle from the read data register, fails at step 6.
   * - 94
     - ``u_core.u_front_end.u_deviation_meter.counted`` stuck at 1 (control mutant of release 1.2's draw in ``iboc_single``)
     - Killed by ``reset_tuner`` (case ``reset_tuner`` in both configurations). From the tuner reset on, the signal comes from a host of 5 kHz peak deviation instead of 50 kHz, and DEV is read after the first boundary after the release. With the fill gate the read is the quiet host's peak (623 in ``iboc_single``; 490 and 488 in ``iboc_chip``); with the mutant the first 22 outputs after the release hold the loud host's steps and raise it (2,072; 3,788 and 3,768). Its first draw in ``iboc_single`` survived because the host was the same before and after every restart.
   * - 16
     - ``u_core.u_spi_slave.frame_addr[0]`` inverted (a draw on an intermediate state of release 2.3)
     - Proved equivalent by ``frame_addr_hold``, as above. No test can reach a difference, since every complete write frame reads the address exactly 24 edges after its load.
   * - 26
     - ``u_core.u_postproc.u_channel_est.error_first`` stuck at 0
     - Survives sign-off's check, whose own proof did not decide it. Proved equivalent by the project's proofs. The signal only selects the base written at a reference. ``channel_order`` proves on the post-processing RTL, from reset and for any command sequence, that no data subcarrier of a sideband is interpolated between its first reference and its next one, which are the only readers of base and slope besides the next reference. ``first_base`` proves that the next reference then reads back the first reference's raw value as its base for any stale base and slope, at the widths of channel_est, so both designs hold the same base and slope from there on. The bad inputs (a data step right after the first reference, and a slope taken from zero) fail.
   * - 92
     - the case match for ``INIT_START`` stuck at 0 in the logic of ``u_core.u_sequencer.fft_waiting``
     - Killed by every run that plays a case, ``spi`` aside: STATUS.busy is read about 380 cycles after each release of rst_n and must be set. With the mutant the initialization ends when the 267 state words are written, about 250 cycles before the twiddle fill ends, and busy falls early.
   * - 93
     - ``u_core.u_front_end.arrive_a`` stuck at 0 as the condition of ``if (arrive_a)`` in the logic of ``pair_a``
     - Killed by ``pairing`` (case ``pairing_lead``). The condition belongs to the branch in which tuner_b's sample has arrived first and waits for tuner_a's, which no earlier case reached: with the mutant the pair takes the previous A sample. In ``pairing_lead`` tuner_b's word select is 7 bit clocks ahead of tuner_a's, so every pair goes through that branch. The earlier reading (a stale sample at the broken pair) was wrong, and a case in which the step across the broken pair sets the peak deviation did not kill it.
   * - 103
     - ``u_core.u_postproc.pipe`` never reset
     - Killed by ``reset_core`` (case ``reset_pipe``). A core datapath reset 84 pairs after a boundary cuts A's post-processing. The mutant keeps valid steps in the pipeline, whose write strobes then write stale state words until the next post-processing, and the first symbol after the release differs from the model in 1,007 of 1,008 words (the mutant's bench run by hand). In sign-off's run ``spi`` killed it first: from a random start the pipeline's start values are never cleared.
