# Huangshan-IBOC

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal from two tuners on one station. Each branch is transformed by a 2,048-point FFT, equalized from its reference subcarriers, tracked against spillover from the analog FM host, weighted by its own SINR and summed with the other branch into soft bits for the host's deinterleaver and Viterbi decoder. The core runs at 104.19 MHz, 140 times the 744.1875 kS/s sample rate, with 14 SRAM macros, 35,545 standard cells at synthesis behind 24 clock gates, 69 pads and a die of 2,783 x 2,783 um. The same RTL, with the core parameter BRANCHES at 1, is also the single-tuner derivative `iboc_single` for radios without antenna diversity: one tuner, nine SRAM macros, 33,148 standard cells, 66 pads and a die of 2,480 x 2,480 um.

![Routed chip](runs/routed.png)

The picture is the routed and filled chip of release 2.1 (`make signoff`, commit 7dc2449).

## Status

**Single-tuner derivative `iboc_single`, release 1.0**: signed off. `make signoff` from a clean checkout of commit e3487ae with an empty build folder and the locked limits beside the project (run sr1c) built the derivative from synthesis to GDS with its outline held as frozen, wrote its hand-off views, ended its whole sign-off run at the release bars in **SIGNOFF PASS** (32 checks passed, lock and the die-area goal among them, its five layout faults and five testbench faults caught; frozen and levels not applicable) and passed every own check and the port timing run; in the same run release 2.2 was rebuilt from its commits in SIGNOFF PASS and main's two-branch configuration was proved equal to release 2.2's patched RTL. Every step passed. The RTL is unchanged since its freeze (6a8f1d8), and the final DEF equals the first pass's. The section Single-tuner derivative below has the figures; `runs/single_release.rst` is the record. The commits after e3487ae change only the records, the documents, the hand-off manifest, this README and the way `make release-2.1` names its cases (03d4e90), which `make signoff` does not run.

**Release 2.2** is STATUS.clipped for every soft bit that the host receives, made in metal only on release 2.1's layout. `make signoff`, run from a clean checkout of commit 5065988 with an empty build folder, rebuilt release 2.1's layout (its final DEF equal to release 2.1's handed-over checksum), ran the ECO, wrote the hand-off views, ended the whole sign-off run of release 2.2 at the release bars in **SIGNOFF PASS** (33 checks passed, frozen among them; levels not applicable) and passed every own step on the ECO layout (recorded figures, receive load, power over one symbol, scan flush, four-state run, layout checks, gating check of the patched copy, picture, flat timing, port skew), all in one run. The commits after 5065988 change only the records, the documents, the README and the way CI installs its Python packages (a virtual environment). A first clean run at b5d014e ended sign-off in the same SIGNOFF PASS with equal figures, but its gating step stopped on a file name that took the patched copy's cases path (fixed in a70248a), and its flat timing ran before sign-off had written the report that it compares with and passed without comparing (a release now waits for the report and fails without it, 5065988). Release 2.1 stays signed off at its commit 7dc2449. Since release 2.2 was folded into the sources and the core took BRANCHES, `make release-2.2` (part of `make signoff`) and `make release-2.1` build each release from its own commit, cloned into the build folder, and sign it off from this project's root against the current limits: on main (run r22m at 6f5c44a) and again in s1c release 2.2 ended in SIGNOFF PASS with its base DEF equal to release 2.1's checksum and figures equal to r22c's. `runs/release_2_2.rst` is the record.

| Target of release 2.2 | Bound | Release 2.2 | Source | State |
|---|---|---|---|---|
| Metal only | sign-off's frozen check passes; cells added 0, moved 0; only the plan's nets rerouted | frozen 16 of 16: logic changes only at the three named cells (clip_event and the two spare flip-flops), base layers, placement, pins, pin order, outline, clock tree and every layer from Via3 to TopMetal2 unchanged; cells added, removed, resized and moved 0; 22 nets rerouted (goal at most 22), the plan's and no other; outside the nets the final DEF equals release 2.1's | sign-off frozen and goals; `scripts/compare_def_nets.py` | met |
| Masks | the changed GDS layers listed; goal five or fewer (Metal1 to Metal3, Via1, Via2); fill changed only next to new wires | five masks: the drawing of Metal1, Via1, Metal2, Via2 and Metal3 and the fill of Metal2 and Metal3 (7 of 58 layer and datatype pairs); 88 Metal2 and 102 Metal3 fill squares dropped, the farthest 0.330 um from a new wire; the kit's density rules pass | `make metal-eco-masks`, the ECO's density step | met |
| Setup; hold | at least +0.3 ns func and mbist at slow; no hold violation | setup +0.571 ns func and mbist at slow, hold +0.032 ns at fast, no violation in any mode or corner (release 2.1's figures, unchanged); through the 22 rerouted nets +0.722 ns setup and +0.222 ns hold (the flow's extraction) | sign-off slack | met |
| Port-register skew, own script, on the run's sign-off parasitics, every corner | shift 0.300 ns; func 0.192 ns | shift 0.172, 0.213 and 0.202 ns; func 0.092, 0.054 and 0.053 ns (slow, typical, fast) | `make port-skew` | met |
| Receive power over the symbol | at most 1% above release 2.1's 6.785 mW | 6.785 mW (6.7849 mW, 0.0% above release 2.1); idle part 5.170 mW | `make power-symbol` | met |
| Busy receive; memory test; static drop | within release 2.1's bounds (44.3 mW; 70.2 mW; the locked limit and 2% at 1.25 times) | busy 36.3 mW, drop 0.306%; memory test 64.3 mW, drop 0.372%; own drop at 1.25 times 0.38% (receive) and 0.47% (memory test) | sign-off power and ir; `make backend-checks` | met |
| Spares after the change | 1% of instances, 200 um | 696 of 45,250 instances (1.54%), 570 gates and 126 scan flip-flops, farthest core cell 159.5 um; 8 spares used | `make backend-checks` | met |
| Everything else of release 2.1 | held | die 7,745,089 um2 and placed cell area 643,032 um2 unchanged; routing on Metal1 to Metal5 only; DRC 0 (591 rules and density), LVS 27 of 27; electrical, crossings, clocks, SDC and exceptions pass; coverage 98.00% lines, 96.19% branches; mutants 96.7%, control 95%; faults 10 of 10; rebuilt 9 of 9; scan flush 6 chains, 0 bits wrong; four-state none unknown; gating check 12 of 12 runs equal; decap 4.78%; latency 24,875 cycles | sign-off; own checks | met |

## Single-tuner derivative

`iboc_single` takes tuner A only and sends branch A's weighted soft bits on the same port, in the same format and at the same rates (Interface specification, Single-tuner derivative). It is built from the same RTL: `iboc_core` with BRANCHES = 1 leaves out tuner B's receiver, the pairing, branch B's deviation measurement, the soft-bit buffer, cap_b0, cap_b1, state_b_lo and state_b_up; branch A's post-processing writes each soft bit into the transform-bank word that held its bin, and STATUS.clipped is set by the transform-bank write of a limited word of a subcarrier that is not erased. ID reads 0x1B1C, DEV_B reads 0, and BIST_MAP's bits of absent macros read 0. With BRANCHES = 2 main's RTL is proved equal to release 2.2's patched RTL (`make equivalence-release-2.2`, and its one-gate mutant ends in a difference); the two-branch chip is not laid out again.

The testbench takes the configuration from the bench define IBOC_SINGLE, and the derivative's 13 cases come from the model for one branch (`model/single_cases.py`); main's testbench differs from release 2.2's patched copy only where a line serves one branch or the new timed reset event (`tests/cases/README.rst`). The floorplan keeps the shared RTL's split of the clock gates: every register of a north gate faces band N, the state macros and the weighting face band S.

![Derivative, placed](runs/placed_units_iboc_single.png)

The picture is the derivative's placed layout (drawn at 6a8f1d8; release 1.0's layout is the same), with the registers of the split gates marked north and south.

Release 1.0 holds the outline as frozen in its layout settings (die 2,480 um, core 1,639.68 x 1,632.96 um at the shared offsets), reads the constraints from the one source that both tops share (`constraints/iboc.sdc`, each top's file giving only its tuner ports; every mode's constraints as read were compared equal to the files they replaced with `make compare-constraints`), and measures receive power on the one window rule of both configurations (one symbol ending at the second processed symbol's sb_sym_start). Its hand-off views are in `handoff/iboc_single/` with the GDS's and final DEF's checksums, and the integration and hand-off notes have a section on it.

| Target of release 1.0 | Bound | `iboc_single` (sr1c, e3487ae) | Source | State |
|---|---|---|---|---|
| Whole sign-off run at the release bars, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 32 checks: lock, goals (die_area_um2 6,150,400 um2, at most 6,150,500; bench_symbol_cycles 12,450, at most 26,000), faults 10 of 10 (the five layout faults spare far, decap low, scan cut, scan swap and gate test enable low, and five testbench faults) | sign-off `--release` | met |
| Outline | die 2,480 um square, core 1,639.68 x 1,632.96 um, starting utilization 52.33% | as set; floorplan check within 0.005 um; utilization 0.5233 | floorplan check; `make utilization` | met |
| Setup, func and mbist, slow; hold | at least +0.3 ns; no violation in any mode or corner | +0.868 ns (cap_a0 read to its output register); +0.027 ns at fast, unchanged from the first pass with the same layout | sign-off slack; flat timing equal | met |
| Port-register skew, own script, sign-off's parasitics, every corner | shift 0.300 ns; func 0.192 ns | shift 0.107, 0.096, 0.102 ns; func 0.128, 0.076, 0.047 ns (slow, typical, fast) | `make port-skew` | met |
| Port timing, three corners | budgets of the interface specification | every port passes; figures in the integration notes | `make port-timing` | met |
| Receive power over one symbol | against the two-branch chip's 6.785 mW | 4.515 mW (idle part 3.798 mW, busy 33.33 mW), 33.5% below | `make power-symbol` | met |
| Static drop, both loads, fed from the core supply pads | 2% per rail at 1.25 times | memory test 39.46 mW: sign-off 0.284%; own script 0.36% VDD, 0.18% VSS; receive 33.33 mW: sign-off 0.288%; own script 0.36%, 0.24% | sign-off ir; `make backend-checks` | met |
| Spares; decap | 1% of instances, gates and scan flip-flops tied, 200 um; 4% | 539 of 39,130 (1.38%), 441 gates and 98 flip-flops, farthest 146.8 um; 4.89% | `make backend-checks` | met |
| Scan flush; four-state; gating check | 0 bits wrong; none unknown; ports equal | six chains of 459, 459 and 458 x 4, 0 wrong; none unknown; 11 of 11 runs | own checks | met |
| Pad list | bonding order | 66 pads, equal to the floorplan's | `make backend-checks` | met |
| Coverage; mutants | 90%; sign-off's bar | 98.76%, 96.24%; 96.7%, control 95% (both survivors proved, `make proofs`) | sign-off | met |
| DRC; LVS | clean | 3 of 3 (862 Pad.fR markers inside the pad cells, as the integration notes count them); 25 of 25 | sign-off | met |

The first pass (s1c at 6a8f1d8, `runs/single_first_pass.rst`) had the same layout and figures but its outline derived per run, no sign-off at the release bars and a symbol window without a soft-bit drain (4.394 mW).

## Release 2.2

Release 2.1 set STATUS.clipped only from branch A's soft bits written to the soft-bit buffer, so every word that the host receives, a branch sum, could sit at the rail with the flag clear. Release 2.2 also sets it from branch B's soft bits of subcarriers that branch B did not erase and from the branch sums written to the transform bank, as a part whose base layers are made would get it: a change in metal only on release 2.1's layout, which `make signoff` rebuilds first and checks against release 2.1's handed-over DEF checksum.

- **Planned first.** `eco/clipped_branches_plan.py` (in commit 5065988, like the patch) ran on release 2.1's netlist before the patch was written. It finds the soft bit's and the sum's limit decisions and an inverted copy of the buffer write strobe by simulating their fan-in cones against the RTL, takes only nets whose wire lies on Metal1 to Metal3, and picks the spares by the estimated slack from the taps' arrival times to clip_event. Branch B's output step is the soft-bit buffer's read enable delayed by two spare flip-flops of the post-processing south gate, so nothing crosses the middle strip; clip_event keeps its register and cycle, and its input net and erase_t, which reach Metal4 and Metal5, keep their wires (the gate in front of clip_event has its other four inputs moved instead).
- **Patch to the plan.** `eco/clipped_branches.patch`, now folded into main's sources, holds exactly the plan's two registers (`sum_step_delay`), the RTL, model, specification, interface specification and the new cases as symbols of existing runs; the record lists each changed expectation of the locked clipped case. Equivalence pairs the ECO netlist with the patched RTL's synthesis.
- **Only the plan's nets.** Eight spares (six gates of one cluster, two flip-flops), four moved pins, 22 nets routed again on Metal1 to Metal3 with every other wire held; every path through them was timed at the fast corner before routing (worst hold +0.21 ns) and again after it.
- **Masks and fill.** The start's fill is kept but for the squares too near a new wire; five masks change.

![Release 2.2's edit](runs/release_2_2.png)

The picture shows the edit on release 2.2's final layout (`make signoff`, 5065988): the eight spares in use and the 22 nets, all in the south band beside the soft-bit buffer.

## Release 2.1

Release 2.1 is signed off. `make signoff` at its commit, run from a clean checkout of commit 7dc2449 with an empty build folder and the locked testbench in place, rebuilt the layout at eight threads and the hand-off views, recorded the main figures, ended the whole sign-off run at the release bars in **SIGNOFF PASS** (32 checks passed; frozen and levels not applicable), and passed every own step after it (receive load, power over one symbol, scan flush, four-state run, flat timing, port skew, correlation with sign-off, utilization, layout checks, hold buffers, gating check, pictures), all in one run. Release 2.1 is a new revision of every layer with release 2.0's function, die, pads, bonding order, pins, macro placement, power grid and scan pins, whose gated clock trees are closed at their cause on the views and parasitics that sign-off uses. The commits after 7dc2449 change only the records, the documents, the pictures and the README. `runs/clock_closure.rst` is the record. A first run of the same kind at 9e59dc3 failed only sign-off's faults check, because two layout faults did not name the corner SPEF that the layout checks now read; 7dc2449 names it and changes nothing else, and the two runs' final layouts are equal. Releases 1.0, 1.1 and 2.0 are built from their own commits (Releases below).

| Target of release 2.1 | Bound | Release 2.1 | Source | State |
|---|---|---|---|---|
| Port-register skew, own script, on the run's sign-off parasitics, every corner | shift 0.300 ns for data flip-flops and latches, gates apart with their test-enable checks; func 2% of the period (0.192 ns) | shift 0.213 ns (typical; slow 0.172, fast 0.202); func 0.092 ns; the 24 gates 0.51 to 1.18 ns before the mean, every test-enable setup and hold met (at least 18.5 and 2.2 ns at slow) | `make port-skew` | met |
| Worst setup slack, func and mbist, slow | at least +0.3 ns | +0.571 ns | sign-off slack; flat timing equal | met |
| Hold, every mode and corner | no violation | worst +0.032 ns (fast) | sign-off slack | met |
| Receive power over the fixed symbol window | at least 40% below 23.89 mW, at most 5% above release 2.0's 6.58 mW | 6.785 mW: 71.6% below, 3.1% above | `make power-symbol` | met |
| Busy receive; memory test; static drop | not above 44.3 mW; not above 70.2 mW; the locked limit, and 2% at 1.25 times | 36.3 mW; 64.3 mW; sign-off 0.372% (memory test) and 0.306% (receive); own script at 1.25 times 0.47% and 0.38% | `make signoff-receive`; sign-off power and ir; `make backend-checks` | met |
| Placed standard-cell area | not above 645,676 um2; hold buffers against 1.0's 1,537 and 2.0's 2,247 | 643,032 um2; 1,502 hold buffers (release 2.0 had 2,966, not 2,247) | sign-off record; `make hold-buffers` | met |
| Symbol latency | 24,875 cycles | 24,875 cycles | sign-off bench | met |
| Correlation with sign-off | R and C within 10% by layer, clock arrivals within 30 ps, worst slacks within 30 ps | R and C within 6% on every layer, vias within 1%; clock arrivals within 13 ps; worst hold equal, within 9 ps at the 200 worst ends; worst setup +0.457 against +0.571 ns, 38 ps pessimistic on average at the 200 worst ends | `make correlation` | met but the worst setup slack, listed under Open |
| Testbench (locked), Verilator and the simulator | passes | 17 of 17 bench items, 24 of 24 gate-level items; 12 of 12 runs in the simulator, and 12 of 12 from random two-state starts (seeds 5 and 7) | sign-off bench and gatesim; `make bench-sim` | met |
| Ports with every gate open | equal in every cycle | 12 of 12 runs equal | `make gating-check` | met |
| Coverage; mutants | 90% of lines and branches; sign-off's bar | lines 97.72%, branches 96.15%; 96.7% (29 of 30), control 95% (19 of 20) | sign-off coverage and mutants | met, two survivors listed |
| Clock tree | fanout 8, clock slew 150 ps at typical, sign-off's skew bound | clocks 27 of 27, slew 42.5 ps, port skew 0.203 ns against 0.5 | sign-off clocks | met |
| Outline, utilization, spares, decap | as release 2.0 | 2,783 x 2,783 um; 0.560 at synthesis; 704 spares (1.56%), farthest 159.5 um; decap 4.78% | sign-off goals; `make utilization`, `make backend-checks` | met |
| Routing, antenna, DRC, LVS | clean | routing 6 of 6, antenna 1 of 1, DRC 3 of 3 (886 Pad.fR markers of the kit's pads not counted), LVS 27 of 27 | sign-off | met |
| Electrical, crossings, port budgets, exceptions, faults, rebuilt views | as the limits | electrical 28 of 28, crossings 15 of 15, constrained 26 of 26, sdc 34 of 34, exceptions 3 of 3, faults 10 of 10, rebuilt 8 of 8 | sign-off | met |
| Scan flush; four-state run | as release 2.0 | six chains of 560, 560, 560, 559, 559, 559, 0 bits wrong; no control output unknown after reset | `make checks` | met |


Release 2.0 passed sign-off but missed two of its own targets: the port registers' clock spread 0.516 ns in shift against 0.300 ns, and setup was +0.215 ns against +0.3 ns. Release 2.1 closes both at their cause:

- **Correlation.** The flow, synthesis included, now times on the flow platform's standard-cell Liberty, which sign-off reads. Its extraction had lost nine tenths of every via's resistance (the platform's RC script writes 2 ohm per cut into the database, against the technology's 20), so nets had a quarter of sign-off's resistance; the extraction now takes the technology LEF's layer and via resistance, writes one SPEF a corner with capacitance scaled to sign-off's extraction, and leaves out the 49 pad nets that sign-off's extraction has no wire for. Estimates before routing use values fitted to sign-off's extraction (`flow/layer_rc.tcl`). On release 2.0's layout this took clock arrivals from up to 1.86 ns apart to within 19 ps of sign-off's. The tables before and after are in the record.
- **Gates split by band.** The transform engine's and post-processing's unit gates each became a north and a south `clock_gate` with the same enable and scan_en (24 gates); equivalence pairs every one with the RTL, the schedule and every port are unchanged, and placement holds each gate's registers on its side of the middle macro strip.
- **Trees closed after routing.** A clock balance stage after routing puts delay cells in front of early gated trees, test clock lines and leaves on the calibrated extraction, retunes each memory leaf to its output registers and times every macro path in every mode after each round; a delay line at scan_en's root meets its hold in shift. The ECO after it holds every cell and net of the clock network and repairs hold only where the margin is missed.
- **Spares.** Spare flip-flops stay on their nearest leaves; one moves to a free leaf only where one has a free pin within reach, and the hand-off spare list names each one's clock.
- **One release run.** `make signoff` runs every step to its end, lists the failed ones and exits nonzero; port skew and flat timing in it require that run's three sign-off SPEFs and print the files that they read.

Receive power over one symbol of the testbench's sample clock (2,160 sample periods, fixed in absolute times from release 1.0's workload run), from sign-off's power check on each final netlist with extracted parasitics:

| Power (mW) | Release 1.0 | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Symbol, 3,150,395.4 to 6,052,053 ns | 23.89 | 6.58 | 6.785 |
| Idle part, to 5,813,309 ns | 23.28 | 5.03 | 5.170 |
| Busy part (the receive load) | 44.34 | 35.44 | 36.29 |
| Memory test (sign-off's power load) | 70.2 | 64.2 | 64.3 |

Release 2.1's symbol power is 3.1% above release 2.0's, inside the 5% that the release allows: the balance's 81 delay cells and the scan-enable line sit on clocked nets, and the clock tree itself draws 2.05 mW over the symbol.

Board timing of every port was measured again on release 2.1's layout with its sign-off parasitics (`doc/integration.rst`, Board timing). In the simulator, the testbench from random two-state starts (seeds 5 and 7 on the RTL) passed 12 of 12 runs each with exit status 0.

## Release 2.0

Release 2.0 passes sign-off (`make signoff` at commit b38cb12, SIGNOFF PASS, 32 checks) but is not signed off, because the port-register skew script failed (shift 0.516 ns at slow against 0.300, func 0.374 ns against 0.192) and setup was +0.215 ns against its +0.3 ns; release 2.1 closes both. `runs/power_recovery.rst` is its record.

Release 2.0 is a revision of every layer with release 1.1's function, on release 1.0's die, pads, bonding order, pin places, macro placement, power grid and scan pins. Release 1.1's change (STATUS bit 5, clipped) is folded into the sources, and the testbench and cases are the locked ones of release 1.1. Release 1.0 clocked every register in every cycle, and over the symbol's idle part, about 92% of it, 21.1 of its 23.3 mW were the clock tree and the flip-flops' clock pins. Release 2.0 adds 22 clock gates behind `clock_gate`, with scan_en as every gate's test enable: unit gates for the transform engine and post-processing that open with their start pulses in the same cycle, so the schedule is unchanged to the cycle, a gate for the memory test engine opened from the chip-reset domain, and fine gates for the sequencer, front end, deviation meter, register file, soft-bit port and the 14 memory output registers (Specification, Clock gating). 3,110 of the 3,148 flip-flops on clk are gated. The layout flow groups scan flip-flops by root clock, places each gate at its registers' centroid, builds the trees behind the gates first and gives each memory a leaf of its own on the free tree.

Receive power over one symbol of the testbench's sample clock (2,160 sample periods, fixed in absolute times from release 1.0's workload run), from sign-off's power check on each final netlist with extracted parasitics:

| Power (mW) | Release 1.0 | Release 2.0 |
|---|---|---|
| Symbol, 3,150,395.4 to 6,052,053 ns | 23.89 | 6.58 |
| Idle part, to 5,813,309 ns | 23.28 | 5.03 |
| Busy part (the receive load) | 44.34 | 35.44 |
| Memory test (sign-off's power load) | 70.2 | 64.2 |

`make power-baseline` rebuilds release 1.0 from commit 686447c and measures it (its final DEF equals the release's), and `make power-symbol` measures the current release. `runs/power_recovery.rst` gives the groups and units of both, and each run that decided something.

| Own check on release 2.0's layout | Result |
|---|---|
| Scan flush | six chains of 560, 560, 560, 559, 559, 559, 0 bits wrong |
| Four-state run | no control output unknown after reset |
| Flat timing | equal to sign-off |
| Port-register skew | fails: shift 0.516 ns at slow against 0.300, func 0.374 ns against 0.192; the 22 gates arrive 0.42 to 1.26 ns before the mean in shift, with every test-enable setup and hold met (at least 11.7 and 2.1 ns) |
| Spare cells; decap | 704 of 46,783 instances (1.50%), 576 gates and 128 scan flip-flops, every input tied, farthest core cell 159.5 um; decap 4.77% of the standard-cell area |
| Static drop of both loads at 1.25 times, own script | receive 36.1 mW: 0.37% VDD, 0.27% VSS; memory test 64.9 mW: 0.47%, 0.27% (testbench activity of the final netlist) |
| Gating check | 12 of 12 runs with the ports equal with every gate open |

## Releases

| Figure | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 2.2 |
|---|---|---|---|---|---|
| Commit and command | 686447c, `make signoff` | 0587b26, `make release-1.1` | b38cb12, `make signoff` | 7dc2449, `make signoff` | 5065988, `make signoff` |
| Sign-off verdict at the release bars | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) |
| Setup, func and mbist, slow; hold, fast | +0.712 ns; +0.141 ns | +0.712 ns; +0.141 ns | +0.215 ns; +0.128 ns | +0.571 ns; +0.032 ns | +0.571 ns; +0.032 ns |
| Receive over one symbol; busy interval | 23.89 mW; 44.3 mW | not measured; 44.3 mW | 6.58 mW; 35.4 mW | 6.785 mW; 36.3 mW | 6.785 mW; 36.3 mW |
| Memory test power and drop | 70.2 mW, 0.425% | 70.2 mW, 0.425% | 64.2 mW, 0.368% | 64.3 mW, 0.372% | 64.3 mW, 0.372% |
| Placed cell area | 606,968 um2 | 606,968 um2 | 645,676 um2 | 643,032 um2 | 643,032 um2 |
| Mutants, control; coverage | 93.3%, 100%; 97.95%, 96.34% | 93.3%, 100%; 97.97%, 96.37% | 93.3%, 100%; 97.70%, 96.06% | 96.7%, 95%; 97.72%, 96.15% | 96.7%, 95%; 98.00%, 96.19% |
| Faults caught | 7 of 7 | 8 of 8 | 10 of 10 | 10 of 10 | 10 of 10 |
| Scan chains; port skew in shift | 557 x 5 and 556; 0.241 ns | as 1.0; 0.242 ns | 560 x 3 and 559 x 3; 0.516 ns | as 2.0; 0.213 ns | as 2.0; 0.213 ns |
| Signed off | yes | yes | no (own port skew and setup target missed) | yes | yes |

Each release is rebuilt from its own commit, checked out with `build/` a link to an empty folder outside the checkout. Release 1.0 (`make signoff` at 686447c) builds the layout from synthesis to GDS at eight threads, the hand-off views, the recorded and the whole sign-off run, the receive load, the own checks and the pictures; `runs/release_1_0.rst` is its record. Release 1.1 (`make release-1.1` at 0587b26) is STATUS.clipped as a change in metal only on release 1.0's layout: twelve spare gates and two spare flip-flops, 38 nets routed again with every other wire held, 13 of 58 GDS layers changed; `runs/release_1_1.rst` is its record and `handoff/release_1_1/` holds its small hand-off views. Release 2.0 (`make signoff` at b38cb12) and release 2.1 (`make signoff` at 7dc2449) build like release 1.0; `runs/power_recovery.rst` and `runs/clock_closure.rst` are their records. Main no longer carries release 1.1's own make targets and ECO files, because its function is in the sources. Release 2.2 (`make signoff` at 5065988) rebuilds release 2.1's layout, compares its final DEF with release 2.1's, and makes its change in metal only on it; `runs/release_2_2.rst` is its record and `handoff/release_2_2/` holds its small hand-off views. On main, `make release-2.1` runs release 2.1's release run: its first run on main (on the base layout of sr1c) failed four bench runs, which read main's cases instead of release 2.1's, and after the fix in 03d4e90 it ended in SIGNOFF PASS at the release bars (32 checks) with every own step passing and figures equal to release 2.1's (run r21m, `runs/single_release.rst`).

## Open

- The derivative's hold at fast is +0.027 ns, inside the 50 ps hold uncertainty; its Activ and GatPoly density pass by 0.52 and 0.43 points; its scan capture procedure and patterns are not delivered (`runs/single_release.rst`).
- The fill script now measures merged Activ and GatPoly areas; release 2.2 is built from its own commit and keeps its fill, but a new layout of `iboc_chip` from main would get different fill, which was not run.
- The flow's worst setup slack reads 0.114 ns below sign-off's on release 2.1 and 2.2 (+0.457 against +0.571 ns), outside the 30 ps that the correlation aimed for, while resistance, capacitance, clock arrivals and hold agree (`make correlation`). The flow's extraction reads a few percent more capacitance net by net than sign-off's, which adds up along the longest paths, and a different path through the same cone becomes its worst (`u_fft.carried[14]` against sign-off's `u_channel_est.real_negative`). The error is pessimistic, so the flow repairs more than sign-off needs (`runs/clock_closure.rst`, What stays apart).
- Two mutants survive sign-off's mutant check, on release 2.1's draw and again on release 2.2's, which passes at 96.7% and 95% of the control mutants: `state == IDLE` stuck at 1 in the sequencer's block position and, among the control mutants, the twiddle memory's read enable stuck at 1. Sign-off's own proofs do not decide them; the project's proofs now prove both equivalent by k-induction, each also failing on its bad input (`make proofs`: `boundary_idle` with the specified sample rate as its assumption, `twiddle_read` a miter of the transform engine and the twiddle table; `doc/design_review.rst`, Surviving mutants). A mutant of the patch that leaves erase_t out of `sum_limited`, run by hand, survives the cases: an erased branch B gives the sum branch A's soft bit read back from the buffer, which is always in range, so it differs only with a faulty buffer during reception, which no run models (sign-off's draw does not include it; `runs/release_2_2.rst`).
- Hold at the fast corner is +0.032 ns at its worst: the stages after the balance repair hold to 0.03 ns only, to keep the hold buffers down (1,502 against release 2.0's 2,966). Sign-off sees no violation; the flow's hold agrees with sign-off's within 9 ps on the release layout. Release 2.2's edit adds paths with at least +0.21 ns of hold at fast and leaves the worst as it was.
- The correlation now times the typical corner (within 10 ps of sign-off's clock arrivals on release 2.1), but the clock balance stage still measures the spread at the slow corner alone, and the worst port skew is at typical (0.213 ns against 0.300). Changing the balance stage would rebuild release 2.1's layout, so it is left to the next revision of every layer. Estimates before routing still put clock arrivals up to 0.4 ns apart from the routed ones, which the clock balance after routing takes up (`runs/clock_closure.rst`, Estimates before routing and Typical corner).
- The metal-only ECO by query (`eco/status_idle.*`) ran on release 2.0's layout through routing with no router or antenna violation (build r2d) and was not run on release 2.1's; the ECO by plan is release 2.2's.
- Release 2.2's two spare flip-flops keep their scan inputs tied, so the new registers are outside the scan chains and the tester loses them (two of 128 spare flip-flops).
- A standard mode 0 SPI host is met with the full 40% budget after the falling edge only because the tester's hold on the tuner and SPI inputs in shift is taken as 10% of the period (5 ns) (`doc/integration.rst`, Scan).
- The first metal-only ECO (STATUS bit 1 reading idle) is not signed off on release 1.0: it routed its nets without holding the others, and the router moved a neighbouring spare's tie net, so its goal of at most three rerouted nets fails (`runs/metal_eco.rst`).
- STATUS.clipped observes branch A's soft bits only in releases 1.1 to 2.1; release 2.2 observes branch B's soft bits and the sums too. Release 2.2's cases add a memory test and a window move with the flag set, but the testbench still does not reach, at cycle level, a core reset between clip_event and the flag's update (it holds by construction), and no symbol has a cycle in which branch B and the sum limit together with enough quiet after it for a read, so a clearing write in that cycle is not reached; clears in the cycles of a limit of branch B alone and of the sum alone are. The model places branch A's writes by a cycle constant measured at 14 partitions, and branch B's by a gap measured at 10, 11, 12 and 14 partitions.
- Fill is the project's own (`scripts/stream_gds.py`): the squares of each part of the free region lie on an origin of their own, and those that come too near a neighbour are taken out.
- No scan capture procedure or pattern set is delivered; only shifting has been verified.

## Building

`make` drives every stage from committed files, with results under `build/` (keep it a link to a folder outside the checkout). A stage is redone when the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan with pad ring, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make route`, `make clock_balance`, `make eco`, `make finish`, `make gds` | clock trees with the test clock lines, decap and spares, routing with one extraction a corner, the clock balance after routing, the ECO on the routed database in every mode with the clock network held, fill cells, seal ring, metal and active fill and the merged GDS |
| `make signoff` | release 2.2 (`make release-2.2`: release 2.1's layout built from its commit and checked against its DEF checksum, the ECO from release 2.2's commit with its masks and density, the hand-off views, then the whole sign-off at the release bars from this project's root beside the recorded figures, the receive load, the power over one symbol, the own checks on the ECO layout and the gating check of the patched copy), the equivalence of main's two-branch RTL with release 2.2's patched RTL, and release 1.0 of the derivative (`make single`: layout to GDS, hand-off views, recorded figures, whole sign-off at the release bars with its faults, receive load, power over one symbol, own checks, port timing, hold buffers, gating check, pictures), side by side, every step to its end; it lists the failed steps and exits nonzero if any failed (logs in `build/release_2_2_logs`, `build/single_logs`, `build/equivalence_logs`) |
| `make release-2.1` | release 2.1's release run from its commit, signed off from this project's root (logs in `build/release_2_1_logs`) |
| `TOP=iboc_single BUILD=build/single` | any layout or check target for the derivative instead of the two-branch chip |
| `make power-symbol`, `make power-baseline` | receive power over one symbol of the workload run and over its idle part, on RELEASE; the same on release 1.0 rebuilt from its commit (`runs/power_recovery.rst`) |
| `make gating-check` | every testbench run with the clock gates as built and with every gate open; the chip's ports must not differ in any cycle |
| `make handoff`, `make handoff-files`, `make handoff-pictures` | hand-off views into BUILD/handoff, the small ones into `handoff/`, and the pictures (`doc/handoff.rst`) |
| `make metal-eco`, `make metal-eco-masks`, `make metal-eco-signoff` | a metal-only ECO on the finished layout of BUILD (by default the first ECO's query of `eco/status_idle.tcl`; `ECO_METHOD=plan` with ECO_PATCH and the change's planner ECO_PLANNER routes only the plan's nets with every other held, on ECO_ROUTING_LAYERS, and ECO_KEEP_METAL_FILL=1 keeps the start's fill), its changed GDS layers, density and sign-off (`runs/metal_eco.rst`, `runs/release_1_1.rst`, `runs/release_2_2.rst`) |
| `make test` | the model's tests and the own checks' tests on their faulty inputs |
| `make cases` | the test cases from the reference model |
| `make proofs` | the proofs that answer surviving mutants, each also on its bad input |
| `make equivalence` | the placed netlist against the RTL |
| `make checks` | scan flush, four-state run, flat timing, port-register skew, starting utilization |
| `make port-timing` | board timing of every port at the three corners on the given or sign-off parasitics |
| `make compare-constraints` | each mode's constraints of TOP as read, before and after the tree, against those of an earlier commit (COMPARE_BASE) |
| `make backend-checks` | spare cells, decap, pad list and static IR drop of both loads on the testbench's activity |
| `make correlation` | the flow's extraction and timing of a finished layout against a sign-off run's parasitics and timing: R and C by layer, clock arrival at every sink, slack of the worst 200 ends |
| `make hold-buffers` | the hold buffers of a build by stage and unit |
| `make early` | sign-off's early checks on the placed layout |
| `make ci` | what every landing runs: the README's test command |

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs the tests and the cases' check, then for the two-branch chip and the derivative side by side, each on seven cores: sign-off's lock, design, bench, mutant and coverage checks, the testbench in the simulator, the flow through global placement with the floorplan check, equivalence of that netlist with the RTL, and sign-off's early checks on the placed layout. It took 11 min 58 s at 32c84c1 with an empty HOME (13 min 56 s at 0ea60ce, while `make release-2.1` ran beside it). The derivative's layout after placement, the equivalence with release 2.2 and the proofs run in `make signoff` and `make proofs`, not in CI.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/iboc_chip.toml` and `signoff/iboc_single.toml`, which include the specification's locked limits `signoff/iboc_chip.limits.toml` and `signoff/iboc_single.limits.toml`. The project needs it; only its verdict SIGNOFF PASS signs the design off. Synthesis, place and route, simulation and equivalence run on the tools named in `tools/README.rst`, whose commands stand only in `tools/`. OpenROAD (the antenna check of the routed layout, pictures), KLayout (seal ring, fill and the GDS merge), Verilator, Python 3 with NumPy and the IHP SG13G2 kit do the rest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model and signal generator |
| `tests/` | cases for the testbench, unit benches, tests of the own checks |
| `constraints/` | SDC for the modes func, shift and mbist: one source shared by both tops and a file for each top with its tuner ports |
| `flow/` | one Tcl script per layout stage, with the settings by stage |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations of the two-branch chip, of releases 2.1 and 2.2 (from their commits), of the derivative and of the first metal-only ECO, locked limits |
| `handoff/` | the small hand-off views of release 2.1 and their manifest, written by `make handoff-files`; the derivative's release 1.0 in `handoff/iboc_single/`; release 1.1's in `handoff/release_1_1/` and release 2.2's in `handoff/release_2_2/` (release 1.0's and 2.0's are in their commits) |
| `eco/` | the first metal-only ECO's patch and netlist change (release 1.1's and release 2.2's patches and planners are in their commits) |
| `doc/` | specification, interface specification, integration notes, hand-off reference, design review, pad list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
