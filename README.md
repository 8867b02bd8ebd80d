# Huangshan-IBOC

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal from two tuners on one station. Each branch is transformed by a 2,048-point FFT, equalized from its reference subcarriers, tracked against spillover from the analog FM host, weighted by its own SINR and summed with the other branch into soft bits for the host's deinterleaver and Viterbi decoder. The core runs at 104.19 MHz, 140 times the 744.1875 kS/s sample rate, with 14 SRAM macros, 35,485 standard cells at synthesis behind 22 clock gates, 69 pads and a die of 2,783 x 2,783 um.

![Routed chip](runs/routed.png)

The picture is the routed and filled chip of release 2.0 (`make signoff`, commit b38cb12).

## Status

**Release 2.0 passes sign-off but is not signed off**, because one of the project's own scripts, the port-register skew check, fails, and the requirements sign a design off only when the sign-off run passes and those scripts pass. `make signoff`, run from a clean checkout of commit b38cb12 with an empty build folder and the locked testbench in place, rebuilt the layout at eight threads and the hand-off views, recorded the main figures and ended the whole sign-off run at the release bars in **SIGNOFF PASS** (32 checks passed; frozen and levels not applicable). Release 2.0 has release 1.1's function in its sources and cuts the receive power averaged over a symbol from 23.89 mW to 6.58 mW (72%) by clock gating, on release 1.0's die, pads, floorplan, grid and scan pins. Two targets of the release are missed and listed in `tb/pending` with their figures: the port-register skew, and the setup margin of +0.3 ns (sign-off itself has no violation). Releases 1.0 and 1.1 stay signed off at their own commits. The run's last step stopped at the failing port-skew check, and the rest of that step (utilization, layout checks, gating check, pictures) was run by hand with the same targets in the same checkout. The commits after b38cb12 change only the records, the documents, the pictures, the README and `tools/README.rst`. `runs/power_recovery.rst` is the record.

| Target | Specification | Release 2.0 | Source | State |
|---|---|---|---|---|
| Receive power over one symbol (2,160 sample periods of the workload run, fixed window) | at least 40% below release 1.0's 23.89 mW | 6.58 mW, 72% below | `make power-symbol`, `make power-baseline` | met |
| Receive power over the busy interval | not above release 1.0's 44.3 mW | 35.4 mW | `make signoff-receive` | met |
| Memory test power; static drop of both loads | not above 70.2 mW; 1.6% at the load | 64.2 mW, 0.368%; receive 0.291% | sign-off power and ir | met |
| Symbol latency, both branches, widest mode | 24,875 cycles as before, at most 26,000 | 24,875 cycles | sign-off bench, workload run | met |
| Testbench (locked), Verilator and the simulator | passes | 17 of 17 bench items and 24 of 24 gate-level items; 12 of 12 runs in the simulator | sign-off bench and gatesim; `make bench-sim` | met |
| Ports with every gate open | equal in every cycle | 12 of 12 runs equal | `make gating-check` | met |
| Coverage | 90% of lines and branches | lines 97.70%, branches 96.06% | sign-off coverage | met |
| Mutants | sign-off's bar | 93.3% (28 of 30), control 100% | sign-off mutants | met |
| Setup, func and mbist, slow | at least +0.3 ns (release 1.0: +0.712) | +0.215 ns | sign-off slack | missed, listed |
| Hold, every mode and corner | no violation | worst +0.128 ns (fast) | sign-off slack | met |
| Clock tree | fanout 8, clock slew 150 ps at typical | clocks 27 of 27, slew 53 ps | sign-off clocks | met |
| Port-register skew, own script | 0.300 ns in shift, 2% of the period in func | shift 0.516 ns at slow, func 0.374 ns; gates reported apart, every test-enable check met | `make port-skew` | missed, listed |
| Cell count at synthesis | 35,400 planned | 35,485 (sign-off counts 35,534 with ties and pad buffers) | `make synth`; sign-off size | met |
| Outline and utilization | die at most 7,745,100 um2, 56% at freeze | 2,783 x 2,783 um (7,745,089 um2), outline as frozen | sign-off goals | met |
| Routing, antenna, DRC, LVS | clean | routing 6 of 6, antenna 1 of 1, DRC 3 of 3 (886 Pad.fR markers of the kit's pads not counted), LVS 27 of 27 | sign-off | met |
| Electrical, crossings, port budgets, exceptions | as the limits | electrical 28 of 28, crossings 15 of 15, constrained 26 of 26, sdc 34 of 34 | sign-off | met |
| Faults the project's checks must catch | caught | 10 of 10, with a gate enable one edge late and a gate's test enable tied low | sign-off faults | met |
| Hand-off views that rebuild | equal | 8 of 8 | sign-off rebuilt | met |

The own layout checks of release 2.0 (scan flush, four-state run, flat timing, spares, decap, pad list, IR drop) are in its section below.

## Release 2.0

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

## Release 1.0 and release 1.1

| Figure | Release 1.0 | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Commit and command | 686447c, `make signoff` | 0587b26, `make release-1.1` | b38cb12, `make signoff` |
| Sign-off verdict at the release bars | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) | SIGNOFF PASS, 32 checks |
| Setup, func and mbist, slow; hold, fast | +0.712 ns; +0.141 ns | +0.712 ns; +0.141 ns | +0.215 ns; +0.128 ns |
| Receive over one symbol; busy interval | 23.89 mW; 44.3 mW | not measured; 44.3 mW | 6.58 mW; 35.4 mW |
| Memory test power and drop | 70.2 mW, 0.425% | 70.2 mW, 0.425% | 64.2 mW, 0.368% |
| Placed cell area | 606,968 um2 | 606,968 um2 | 645,676 um2 |
| Mutants, control; coverage | 93.3%, 100%; 97.95%, 96.34% | 93.3%, 100%; 97.97%, 96.37% | 93.3%, 100%; 97.70%, 96.06% |
| Faults caught | 7 of 7 | 8 of 8 | 10 of 10 |
| Scan chains; port skew in shift | 557 x 5 and 556; 0.241 ns | as 1.0; 0.242 ns | 560 x 3 and 559 x 3; 0.516 ns |

Each release is rebuilt from its own commit, checked out with `build/` a link to an empty folder outside the checkout. Release 1.0 (`make signoff` at 686447c) builds the layout from synthesis to GDS at eight threads, the hand-off views, the recorded and the whole sign-off run, the receive load, the own checks and the pictures; `runs/release_1_0.rst` is its record. Release 1.1 (`make release-1.1` at 0587b26) is STATUS.clipped as a change in metal only on release 1.0's layout: twelve spare gates and two spare flip-flops, 38 nets routed again with every other wire held, 13 of 58 GDS layers changed; `runs/release_1_1.rst` is its record and `handoff/release_1_1/` holds its small hand-off views. Main no longer carries release 1.1's own make targets and ECO files, because its function is in the sources.

## Open

- Release 2.0's port-register skew, the project's own check (`make port-skew` on sign-off's parasitics), fails: in shift the data registers spread 0.516 ns from the mean at slow against the specification's 0.300 ns (the spi_sclk domain 0.51 ns early behind its test clock line, two leaves of the transform engine and the state macros' output registers late), and in func the 30 port registers on clk spread 0.374 ns against 0.192 ns. The gated trees were balanced within 0.2 ns at the tree stage and come apart after routing, and the flow's own extraction reads it lower, with two to four times less resistance on the clock nets than sign-off's (`runs/power_recovery.rst`, `tools/README.rst`). Sign-off's clocks check, with its own bound for a design with macros, passes (0.493 ns). Listed in `tb/pending`.
- Release 2.0's worst setup slack is +0.215 ns against its target of +0.3 ns (sign-off has no violation): three post-processing endpoints fed from across the middle strip, whose gated tree arrives later at the launching end. Copies of the gates on each side of the strip reached +0.385 ns, but equivalence can't pair the copies with the RTL, so they were not kept. Listed in `tb/pending`.
- The 128 spare flip-flops hang on the nearest leaves of the built tree, all of which are behind gates in release 2.0. A change in metal that takes one is clocked only while that gate is open, or moves its clock pin to a free leaf.
- Release 2.0's placed cell area is 6.4% above release 1.0's (645,676 against 606,968 um2), mostly hold buffers (2,247 against 1,537) and the memory leaves' delay cells.
- The metal-only ECO by query (`eco/status_idle.*`, its patch now written against the folded sources) ran on release 2.0's layout through routing with no router or antenna violation (build r2d), and was not signed off there. The ECO by plan (held nets, splice, finish) was not run on release 2.0's layout, since no change for it is planned yet. The next change in metal only should route on the fewest layers and keep the start's fill outside the new wires' surroundings (release 1.1 changed nine masks where five would have served, and Metal5 fill moved over most of the die).
- The board timing figures of `doc/integration.rst` are release 1.0's; the port timing script was not run on release 2.0, whose port budgets pass sign-off's constrained and sdc checks.
- Mutant 28 (`state == IDLE` stuck at 1 in the sequencer's block position, mutant 24 of release 1.0's draw) survives sign-off's mutant check. It needs a symbol boundary while the sequencer is busy, which the specified sample rate does not allow, and its bounded proof (`tests/unit/proofs/boundary_idle`) was undecided after 25 minutes. Mutant 30 also survives, and the project's own proofs (`make proofs`) show it equivalent.
- In the simulator from one random two-state start, three runs of release 1.0 printed BENCH PASS but exited 1 (the post-processing's state-macro assertion at 4.8 ns, from a reset mux cell not evaluated again at the random start). The random starts were not run again on release 2.0.
- The flow's synthesis and layout time with the kit's standard-cell Liberty (revision 0.1.4), sign-off with the flow platform's copy (0.1.3). Their delay tables agree within 0.3%, but the kit's file gives every input pin a capacitance range, and the timer loads setup paths with its top and hold paths with its bottom (`runs/flow_views.rst`).
- A standard mode 0 SPI host is met with the full 40% budget after the falling edge only because the tester's hold on the tuner and SPI inputs in shift is taken as 10% of the period (5 ns) (`doc/integration.rst`, Scan).
- The first metal-only ECO (STATUS bit 1 reading idle) is not signed off on release 1.0: it routed its nets without holding the others, and the router moved a neighbouring spare's tie net, so its goal of at most three rerouted nets fails (`runs/metal_eco.rst`).
- STATUS.clipped observes branch A's soft bits only, as release 1.1 defined it. The testbench does not reach, at cycle level, a core reset between clip_event and the flag's update, nor a window move while the flag is set; both hold by construction. The model places branch A's writes by a cycle constant measured at 14 partitions.
- Fill is the project's own (`scripts/stream_gds.py`): the squares of each part of the free region lie on an origin of their own, and those that come too near a neighbour are taken out.

## Building

`make` drives every stage from committed files, with results under `build/` (keep it a link to a folder outside the checkout). A stage is redone when the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan with pad ring, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees with the test clock lines, decap and spares, routing, the ECO on the routed database in every mode, fill cells, seal ring, metal and active fill and the merged GDS |
| `make signoff` | the current release: layout, hand-off views, recorded figures, the whole sign-off at the release bars, the receive load, the power over one symbol, the own checks, the gating check and pictures |
| `make power-symbol`, `make power-baseline` | receive power over one symbol of the workload run and over its idle part, on RELEASE; the same on release 1.0 rebuilt from its commit (`runs/power_recovery.rst`) |
| `make gating-check` | every testbench run with the clock gates as built and with every gate open; the chip's ports must not differ in any cycle |
| `make signoff-receive`, `make signoff-run` | sign-off's power and drop on the receive load; the whole run at the ordinary bars |
| `make handoff`, `make handoff-files`, `make handoff-pictures` | hand-off views into BUILD/handoff, the small ones into `handoff/`, and the pictures (`doc/handoff.rst`) |
| `make metal-eco`, `make metal-eco-masks`, `make metal-eco-signoff` | a metal-only ECO on the finished layout of BUILD (by default the first ECO's query of `eco/status_idle.tcl`; `ECO_METHOD=plan` with ECO_PATCH and the change's planner ECO_PLANNER routes only the plan's nets with every other held), its changed GDS layers and its sign-off (`runs/metal_eco.rst`, `runs/release_1_1.rst`) |
| `make test` | the model's tests and the own checks' tests on their faulty inputs |
| `make cases` | the test cases from the reference model |
| `make proofs` | the proofs that answer surviving mutants, each also on its bad input |
| `make equivalence` | the placed netlist against the RTL |
| `make checks` | scan flush, four-state run, flat timing, port-register skew, starting utilization |
| `make backend-checks` | spare cells, decap, pad list and static IR drop of both loads on the testbench's activity |
| `make early` | sign-off's early checks on the placed layout |
| `make ci` | what every landing runs: the README's test command |

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs the tests, sign-off's lock, design, bench, mutant and coverage checks, the testbench in the simulator, the flow through global placement with the floorplan check, equivalence of that netlist with the RTL, and sign-off's early checks on the placed layout.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/iboc_chip.toml`, which includes the specification's locked limits `signoff/iboc_chip.limits.toml`. The project needs it; only its verdict SIGNOFF PASS signs the design off. Synthesis, place and route, simulation and equivalence run on the tools named in `tools/README.rst`, whose commands stand only in `tools/`. OpenROAD (the antenna check of the routed layout, pictures), KLayout (seal ring, fill and the GDS merge), Verilator, Python 3 with NumPy and the IHP SG13G2 kit do the rest.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference model and signal generator |
| `tests/` | cases for the testbench, unit benches, tests of the own checks |
| `constraints/` | SDC for the modes func, shift and mbist |
| `flow/` | one Tcl script per layout stage, with the settings by stage |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations of the chip and of the first metal-only ECO, locked limits |
| `handoff/` | the small hand-off views of release 2.0 and their manifest, written by `make handoff-files`; release 1.1's in `handoff/release_1_1/` (release 1.0's are in its commit) |
| `eco/` | the first metal-only ECO's patch to a copy of the tree and its netlist change (release 1.1's planner is in its commit) |
| `doc/` | specification, interface specification, integration notes, hand-off reference, design review, pad list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
