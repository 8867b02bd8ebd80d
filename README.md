# Huangshan-IBOC

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal from two tuners on one station. Each branch is transformed by a 2,048-point FFT, equalized from its reference subcarriers, tracked against spillover from the analog FM host, weighted by its own SINR and summed with the other branch into soft bits for the host's deinterleaver and Viterbi decoder. The core runs at 104.19 MHz, 140 times the 744.1875 kS/s sample rate, with 14 SRAM macros, 35,775 standard cells at synthesis in the layout flow behind 24 clock gates, 69 pads and a die of 2,783 x 2,783 um. The same RTL, with the core parameter BRANCHES at 1, is also the single-tuner derivative `iboc_single` for radios without antenna diversity: one tuner, nine SRAM macros, 32,736 standard cells at synthesis, 66 pads and a die of 2,480 x 2,480 um.

![Routed chip](runs/routed.png)

The picture is the routed and filled chip of release 2.4 (`make signoff`, commit b4b285b, run r24r2).

## Status

**Release 2.4 of `iboc_chip`**: signed off. `make signoff` from a clean checkout of commit b4b285b with an empty build folder and the locked limits beside the project (run r24r2) built the two-branch chip from synthesis to GDS, wrote its hand-off views, ended its whole sign-off run at the release bars in **SIGNOFF PASS** (32 checks, lock and goals among them, five layout faults and six testbench faults caught; frozen and levels not applicable) and passed every own step but the hold-buffer count: recorded figures, receive load, power over one symbol, scan flush, four-state run, utilization, layout checks, gating check, port skew, port timing, flat timing, correlation and pictures. The hold-buffer count failed on a fault of the project's count script, which missed two buffers that a design repair adds without printing a count; the script was mended in a8647d4, and `make hold-buffers` at a8647d4 on r24r2's build passed.

**Release 1.2 of `iboc_single`**: signed off. The same run built the derivative from the same sources, ended its whole sign-off run at the release bars in **SIGNOFF PASS** (32 checks, lock and the die-area goal among them, ten faults caught) and passed every own step.

Both layouts rebuilt the final DEFs of the working layouts whose hand-off views are committed (3d8578fd... and 3d574de9...). The commits after b4b285b change only the hold-buffer count script, the floorplan check's figure for a held outline (c12fa96, which `make signoff` does not run), the records, the documents and this README.

Release 2.4 of `iboc_chip` and release 1.2 of `iboc_single` are one new layout of each configuration from the same sources, with these changes (`runs/release_2_4.rst` is the record, `doc/design_review.rst` rows X1 and X2 the findings):

- **Deviation of a stereo host.** The meter passes the step angles through a low-pass filter of 23 taps, flat to 53 kHz and 35 dB down from 125 kHz, and takes the peak of its outputs over the symbol (Specification, Deviation measurement). A host modulated by the stereo multiplex, with its 6,373-unit peak reached through the 38 kHz subcarrier, reads 6,390 to 6,778 on the new case `stereo`, where release 2.3 read 3,990. A branch's measurement takes 49 cycles, so the configuration latch is 99 cycles after the boundary (50 in the derivative) and the latency 24,927 cycles (12,476).
- **A restart after a boundary.** The boundary, its configuration latch and its DEV latch complete for every symbol whose last pair has stepped, whatever restart follows, and the restart cancels only the skip that the boundary would start (Specification, Window and position). The case `reset_boundary` times tuner resets inside the old window, at a skipped boundary and at a move whose skip the restart cancels.
- **Floorplan.** The transform banks start on the first row at least 3.78 um above the state macros; the larger cell area had brought them 1.44 um apart, which broke the kit's well rule, and the floorplan check now fails on any closer pair.
- **Flow.** Global placement holds every split-gate register once a second round still finds one across the strip, and the ECO's hold repair for the SPI holding flops follows only the SPI frame flops' clear arcs, in every mode.

The scripts of release 2.2's metal-only change and of the first metal-only ECO stay in the tree outside `make signoff` and CI: `make release-2.1`, `make release-2.2` and `make signoff-equivalence` run at commit 07f45d2, where main's two-branch RTL was release 2.2's and `handoff/` held release 2.1's views, and `eco/status_idle.*` ran on release 2.0's layout at commit 1f5e3db (build r2d).

### iboc_chip, release 2.4

| Target | Bound | Release 2.4 (r24r2) | Source | State |
|---|---|---|---|---|
| Whole sign-off run at the release bars, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 32 checks: lock, goals (bench_symbol_cycles 24,927, die_area_um2 7,745,089), faults 11 of 11 | sign-off `--release` | met |
| Setup, func and mbist, slow; hold | at least +0.3 ns; no violation in any mode or corner | +0.497 ns (weighting reciprocal); +0.149 ns at fast | sign-off slack; flat timing equal | met |
| Port-register skew, own script, sign-off parasitics, slow, typical, fast | func 0.192 ns; shift 0.300 ns | func 0.091, 0.058, 0.058 ns; shift 0.122, 0.116, 0.111 ns | `make port-skew` | met |
| Port timing, three corners, and the SPI holding flops' hold against spi_cs_n through the frame flops' clears | budgets of the interface specification; no negative slack | every port passes; holding flops +0.176 ns at fast (needing spi_cs_n held -0.18 ns), frame flops' release setup 2.65 ns before the edge | `make port-timing` | met |
| Symbol latency; deviation; restart after a boundary | 26,000 cycles; Specification, Deviation measurement and Window and position | 24,927 cycles; DEV 6,390 to 6,778 on `stereo` (host 6,373) and 6,496 to 6,641 on `deviation` (host 6,164); `reset_boundary` sends every symbol whose boundary passed | sign-off bench; `make unit` | met |
| Receive power over one symbol | against release 2.3's 6.978 mW | 9.340 mW (idle part 7.794 mW, busy 38.05 mW), 34% above (Open) | `make power-symbol` | measured |
| Static drop, both loads, fed from the core supply pads | 2% per rail at 1.25 times | memory test 64.25 mW: sign-off 0.362%, own script 0.46% VDD, 0.26% VSS; receive 38.05 mW: sign-off 0.319%, own 0.40%, 0.26% | sign-off ir; `make backend-checks` | met |
| Spares; decap | 1% of instances, gates and scan flip-flops tied, 200 um; 4% | 704 of 48,036 (1.47%), 576 gates and 128 flip-flops, farthest 159.5 um; 4.80% | `make backend-checks` | met |
| Scan flush; four-state; gating check | 0 bits wrong; none unknown; ports equal | six chains of 684, 0 wrong; none unknown; 12 of 12 runs | own checks | met |
| Outline; utilization | 2,783 um die; starting utilization of the current sources, 0.573 | unchanged; 0.5731 | sign-off goals; `make utilization` | met |
| DRC; LVS; routing and antenna | clean | 3 of 3 (886 Pad.fR markers inside the pad cells); 27 of 27; 6 of 6 and 1 of 1 | sign-off | met |
| Coverage; mutants | 90%; sign-off's bar | 98.48%, 96.57%; 96.7%, control 95% (survivors proved, `make proofs`) | sign-off | met |

### iboc_single, release 1.2

| Target | Bound | Release 1.2 (r24r2) | Source | State |
|---|---|---|---|---|
| Whole sign-off run at the release bars, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 32 checks: lock, goals (die_area_um2 6,150,400 um2, at most 6,150,500; bench_symbol_cycles 12,476), faults 10 of 10 | sign-off `--release` | met |
| Setup, func and mbist, slow; hold | at least +0.3 ns; no violation | +1.003 ns; +0.152 ns at fast | sign-off slack; flat timing equal | met |
| Port-register skew, own script, sign-off parasitics, slow, typical, fast | func 0.192 ns; shift 0.300 ns | func 0.076, 0.041, 0.031 ns; shift 0.262, 0.188, 0.139 ns | `make port-skew` | met |
| Port timing, three corners, and the SPI holding flops' hold against spi_cs_n through the frame flops' clears | budgets of the interface specification; no negative slack | every port passes; holding flops +0.162 ns at fast, frame flops' release setup 2.64 ns before the edge | `make port-timing` | met |
| Latency; deviation; restart after a boundary | 26,000 cycles; Specification, Deviation measurement | 12,476 cycles; DEV_A 6,492 to 6,807 on `stereo` and 6,606 to 6,665 on `deviation`, DEV_B 0; `reset_boundary` passes | sign-off bench | met |
| Receive power over one symbol | against the two-branch chip | 5.647 mW (idle part 4.938 mW, busy 34.64 mW), 40% below release 2.4's 9.340 mW, 24% above release 1.1's 4.571 mW | `make power-symbol` | measured |
| Static drop, both loads, fed from the core supply pads | 2% per rail at 1.25 times | memory test 39.08 mW: sign-off 0.268%, own 0.34% VDD, 0.18% VSS; receive 34.64 mW: sign-off 0.292%, own 0.37%, 0.24% | sign-off ir; `make backend-checks` | met |
| Spares; decap | 1% of instances, 200 um; 4% | 539 of 40,799 (1.32%), 441 gates and 98 flip-flops, farthest 145.0 um; 4.84% | `make backend-checks` | met |
| Scan flush; four-state; gating check | 0 bits wrong; none unknown; ports equal | chains of 521 x 3 and 520 x 3, 0 wrong; none unknown; 11 of 11 runs | own checks | met |
| Outline; utilization | 2,480 um die; 0.532 | as frozen; 0.5319 | floorplan check; `make utilization` | met |
| DRC; LVS | clean | 3 of 3 (862 Pad.fR markers inside the pad cells); 25 of 25 | sign-off | met |
| Coverage; mutants | 90%; sign-off's bar | 98.80%, 96.12%; 96.7%, control 95% | sign-off | met |

## Releases

| Figure | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 2.2 | Release 2.3 | Release 2.4 |
|---|---|---|---|---|---|---|---|
| Commit and command | 686447c, `make signoff` | 0587b26, `make release-1.1` | b38cb12, `make signoff` | 7dc2449, `make signoff` | 5065988, `make signoff` | 5b36283, `make signoff` (sign-off again at e2c6c0b) | b4b285b, `make signoff` (hold-buffer count again at a8647d4) |
| Sign-off verdict at the release bars | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks |
| Setup, func and mbist, slow; hold, fast | +0.712 ns; +0.141 ns | +0.712 ns; +0.141 ns | +0.215 ns; +0.128 ns | +0.571 ns; +0.032 ns | +0.571 ns; +0.032 ns | +0.479 ns; +0.106 ns | +0.497 ns; +0.149 ns |
| Receive over one symbol; busy interval | 23.89 mW; 44.3 mW | not measured; 44.3 mW | 6.58 mW; 35.4 mW | 6.785 mW; 36.3 mW | 6.785 mW; 36.3 mW | 6.978 mW; 36.8 mW | 9.340 mW; 38.05 mW |
| Memory test power and drop | 70.2 mW, 0.425% | 70.2 mW, 0.425% | 64.2 mW, 0.368% | 64.3 mW, 0.372% | 64.3 mW, 0.372% | 64.8 mW, 0.364% | 64.25 mW, 0.362% |
| Placed cell area | 606,968 um2 | 606,968 um2 | 645,676 um2 | 643,032 um2 | 643,032 um2 | 676,583 um2 | 711,461 um2 |
| Mutants, control; coverage | 93.3%, 100%; 97.95%, 96.34% | 93.3%, 100%; 97.97%, 96.37% | 93.3%, 100%; 97.70%, 96.06% | 96.7%, 95%; 97.72%, 96.15% | 96.7%, 95%; 98.00%, 96.19% | 96.7%, 95%; 98.31%, 96.69% | 96.7%, 95%; 98.48%, 96.57% |
| Faults caught | 7 of 7 | 8 of 8 | 10 of 10 | 10 of 10 | 10 of 10 | 11 of 11 | 11 of 11 |
| Scan chains; port skew in shift | 557 x 5 and 556; 0.241 ns | as 1.0; 0.242 ns | 560 x 3 and 559 x 3; 0.516 ns | as 2.0; 0.213 ns | as 2.0; 0.213 ns | 568 x 6; 0.154 ns | 684 x 6; 0.122 ns |
| Signed off | yes | yes | no (own port skew and setup target missed) | yes | yes | yes | yes |

Each release is rebuilt from its own commit, checked out with `build/` a link to an empty folder outside the checkout, and recorded in `runs/`: release 1.0 in `runs/release_1_0.rst`, 1.1 in `runs/release_1_1.rst`, 2.0 in `runs/power_recovery.rst`, 2.1 in `runs/clock_closure.rst`, 2.2 in `runs/release_2_2.rst`, 2.3 in `runs/release_2_3.rst` and 2.4 in `runs/release_2_4.rst`. Releases 1.1 and 2.2 are changes in metal only on the layouts of 1.0 and 2.1; their small hand-off views stand in `handoff/release_1_1/` and `handoff/release_2_2/`. The derivative's release 1.0 (run sr1c at e3487ae, `runs/single_release.rst`) had setup +0.868 ns, hold +0.027 ns and symbol power 4.515 mW, and release 1.1 (run s11 at ab0ed45, `runs/release_2_3.rst`) +0.850 ns, +0.109 ns and 4.571 mW; release 1.2 is in the Status above.

## Open

- The SPI holding flops' hold against spi_cs_n rising at once after the last edge is met by the ECO's repair to a margin and checked by the port timing run, not by construction (+0.176 ns on release 2.4 and +0.162 ns on the derivative's release 1.2, at fast on sign-off's parasitics). A frame clear through a synchronizer on clk would hold by construction, but sign-off's constrained check cannot accept spi_cs_n's path into clk: its arrival keeps the 20 ns that the interface gives the host after an spi_sclk edge, so no bound within the locked 9.598 ns holds, and a false path on that launch leaves the crossing unbounded (`runs/release_2_3.rst`, run r23r1).
- Sign-off's port timing does not see the clear arcs at all; the project's own port timing run enables them in sessions of its own, since enabling them in the committed constraints would time every reset tree into data paths. In func and mbist it shows the holding flops' scan inputs but judges them in shift only, where they are used.
- The ECO's hold repair with the SPI frame flops' clear arcs on aims at 0.15 ns for every hold end, not for the SPI holding flops alone, since the repair takes one margin: on release 2.4 it adds about 620 hold buffers (445 in the derivative) that the first hold repair, at 0.03 ns, would not.
- Three mutants survive sign-off's mutant check, which passes: `state == IDLE` stuck at 1 in the sequencer's block position, the twiddle memory's read enable stuck at 1, and `frame_addr[0]` inverted in the SPI slave. Sign-off's own proofs do not decide them; the project's proofs prove each equivalent by k-induction and fail on their bad inputs (`make proofs`: `boundary_idle` with the specified sample rate as its assumption, `twiddle_read`, `frame_addr_hold`; `doc/design_review.rst`, Surviving mutants).
- Receive power over one symbol rose from 6.978 to 9.340 mW in the two-branch chip (4.571 to 5.647 mW in the derivative), almost all between symbols: the deviation meter now runs 98 of every 140 cycles, and each branch's step history of 368 flip-flops is clocked 24 times a pair as it rotates through the filter's taps (front end 2.04 against 0.62 mW, clock tree 2.63 against 1.75 mW in the idle part). Reading the taps through a multiplexer and shifting the history once a pair, in the same cycles, would keep the schedule and the cases and take most of that back for about 15,000 um2; it is not in this release (`runs/release_2_4.rst`, Power).
- The deviation meter passes the sidebands' and the noise's phase error up to 53 kHz with the host's frequency, so the peak reads above the host's: on the case `deviation` 5.4% to 7.7% above (6,496 to 6,641 against 6,164), on `stereo` 0.3% to 6.4%, and over 40 seeds of the model 4.4% to 13.3% and 0.5% to 10.3% (Specification, Deviation measurement). The error widens the spillover reach, the side that erases more. The cases' bounds are 1% below to 15% above the host's peak, so equality with the model is the finer check.
- A restart between the step of the last pair and the configuration latch completes the boundary; the broken pairs in that window that the front end's unit bench drives need toggles faster than a tuner sends, since a real break comes about 136 cycles after the last step, after the latch. The meter drops a start that comes exactly 49 cycles a branch after the one before (the front end never does so), and a core reset between the last step and the latch is modelled in the unit checker but not driven.
- The sign-off bench's runs take 62 s together in Verilator in the two-branch chip and 41 s in the derivative, against the 40 s that sign-off asks for, which slows its gate-level and mutant checks; no run fails on it.
- The flow's worst setup slack reads below sign-off's (+0.432 against +0.497 ns on release 2.4, 16 ps pessimistic on average at the 200 worst ends), while resistance, capacitance, clock arrivals and hold agree (`make correlation`). The error is pessimistic, so the flow repairs more than sign-off needs (`runs/clock_closure.rst`, What stays apart).
- The clock balance stage measures the spread at the slow corner alone; the correlation times the typical corner as well.
- A standard mode 0 SPI host is met with the full 40% budget after the falling edge only because the tester's hold on the tuner and SPI inputs in shift is taken as 10% of the period (5 ns) (`doc/integration.rst`, Scan).
- The testbench does not reach, at cycle level, a core reset between clip_event and STATUS.clipped's update (it holds by construction), nor a clearing write in a cycle where branch B and the sum limit together; clears in the cycles of a limit of branch B alone and of the sum alone are reached.
- The first metal-only ECO (STATUS bit 1 reading idle) is not signed off on release 1.0: it routed its nets without holding the others, and the router moved a neighbouring spare's tie net, so its goal of at most three rerouted nets fails (`runs/metal_eco.rst`).
- Fill is the project's own (`scripts/stream_gds.py`): the squares of each part of the free region lie on an origin of their own, and those that come too near a neighbour are taken out. The kit's extra DRC rules are not run at a release of over 10,000 cells.
- No scan capture procedure or pattern set is delivered for either configuration; only shifting has been verified.

## Building

`make` drives every stage from committed files, with results under `build/` (keep it a link to a folder outside the checkout). A stage is redone when the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan with pad ring, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make route`, `make clock_balance`, `make eco`, `make finish`, `make gds` | clock trees with the test clock lines, decap and spares, routing with one extraction a corner, the clock balance after routing, the ECO on the routed database in every mode with the clock network held, fill cells, seal ring, metal and active fill and the merged GDS |
| `make signoff` | release 2.4 of the two-branch chip (`make chip`) and release 1.2 of the derivative (`make single`) side by side, each: layout from synthesis to GDS at eight threads, hand-off views, recorded figures, the whole sign-off at the release bars with its faults, the receive load, power over one symbol, scan flush, four-state run, utilization, layout checks, hold buffers, gating check, port skew, port timing, flat timing (and the correlation for the chip) on the run's sign-off parasitics, and the pictures; every step runs to its end, the failed ones are listed and it exits nonzero if any failed (logs in `build/chip_logs` and `build/single_logs`) |
| `make release-2.1`, `make release-2.2`, `make signoff-equivalence` | release 2.1's release run and release 2.2's metal-only change, each built from its own commit and signed off from this project's root, and the equivalence of the two-branch RTL with release 2.2's patched RTL; they run at commit 07f45d2 (logs in `build/release_2_1_logs`, `build/release_2_2_logs`, `build/equivalence_logs`) |
| `TOP=iboc_single BUILD=build/single` | any layout or check target for the derivative instead of the two-branch chip |
| `make power-symbol`, `make power-baseline` | receive power over one symbol of the workload run and over its idle part, on RELEASE; the same on release 1.0 rebuilt from its commit (`runs/power_recovery.rst`) |
| `make gating-check` | every testbench run with the clock gates as built and with every gate open; the chip's ports must not differ in any cycle |
| `make handoff`, `make handoff-files`, `make handoff-pictures` | hand-off views into BUILD/handoff, the small ones into `handoff/`, and the pictures (`doc/handoff.rst`) |
| `make metal-eco`, `make metal-eco-masks`, `make metal-eco-signoff` | a metal-only ECO on the finished layout of BUILD (by default the first ECO's query of `eco/status_idle.tcl`; `ECO_METHOD=plan` with ECO_PATCH and the change's planner ECO_PLANNER routes only the plan's nets with every other held, on ECO_ROUTING_LAYERS, and ECO_KEEP_METAL_FILL=1 keeps the start's fill), its changed GDS layers, density and sign-off (`runs/metal_eco.rst`, `runs/release_1_1.rst`, `runs/release_2_2.rst`) |
| `make test` | the model's tests and the own checks' tests on their faulty inputs |
| `make unit` | the unit testbenches in Verilator: tuner receiver, front end and pairing, deviation meter, soft-bit port, memory test, transform engine, post-processing, sequencer, SPI |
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

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs the tests, the cases' check and the unit benches, then for the two-branch chip and the derivative side by side, each on seven cores: sign-off's lock, design, bench, mutant and coverage checks, the testbench in the simulator, the flow through global placement with the floorplan check, equivalence of that netlist with the RTL, and sign-off's early checks on the placed layout. It passed in 15 min 13 s at c12fa96 with an empty HOME; at 614758f it had failed the derivative's floorplan check, whose utilization figure for a held outline c12fa96 mends. The layouts after placement and the proofs run in `make signoff` and `make proofs`, not in CI.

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
| `signoff/` | sign-off configurations of the two-branch chip and the derivative, of releases 2.1 and 2.2 (from their commits) and of the first metal-only ECO, locked limits |
| `handoff/` | the small hand-off views of release 2.4 and their manifest, written by `make handoff-files`; the derivative's release 1.2 in `handoff/iboc_single/`; release 1.1's in `handoff/release_1_1/` and release 2.2's in `handoff/release_2_2/` (the other releases' are in their commits) |
| `eco/` | the first metal-only ECO's patch and netlist change, run at commit 1f5e3db (release 1.1's and release 2.2's patches and planners are in their commits) |
| `doc/` | specification, interface specification, integration notes, hand-off reference, design review, pad list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
