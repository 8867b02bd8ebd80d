# Huangshan-IBOC

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal from two tuners on one station. Each branch is transformed by a 2,048-point FFT, equalized from its reference subcarriers, tracked against spillover from the analog FM host, weighted by its own SINR and summed with the other branch into soft bits for the host's deinterleaver and Viterbi decoder. The core runs at 104.19 MHz, 140 times the 744.1875 kS/s sample rate, with 14 SRAM macros, 35,428 standard cells at synthesis, 69 pads and a die of 2,783 x 2,783 um.

![Routed chip](runs/routed.png)

The picture is the routed and filled chip of release 1.0 (`make signoff`, commit 686447c).

## Status

Both releases are signed off. **Release 1.1** (STATUS.clipped, a change in metal only on release 1.0's layout) ended `make release-1.1` in SIGNOFF PASS at commit 0587b26; its section below gives the figures. **Release 1.0** ended `make signoff` in SIGNOFF PASS again at commit e035f2f, after release 1.1's folder variables had landed (32 checks with lock, from a clean checkout beside the project; the layout equal to release 1.0's). The table below is release 1.0's.

**Release 1.0 is signed off.** `make signoff`, run from a clean checkout with an empty build folder, rebuilt the layout and the hand-off views from the committed files and ended its whole sign-off run at the release bars in **SIGNOFF PASS** (31 checks passed; lock, frozen and levels not applicable). The layout and hand-off were built at commit 5016080 and the sign-off steps ran at commit 686447c, which changes only the order of those steps in `flow/signoff.mk` and one sentence of the specification. That second `make signoff` stopped after the release run, at its receive-load step, because a receive run started by hand in the same folder with the same command (at four cores) was still running; that run passed, and the own checks and pictures were then made by hand with the recipe's targets. `runs/release_1_0.rst` gives each step. The record is `runs/release_1_0.rst`, with the sign-off figures in `runs/signoff.csv`. `signoff/pending` holds no row: every target of sign-off and of the project's own scripts is met.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Symbol latency, both branches, widest mode | at most 26,000 cycles | 24,875 cycles | sign-off bench, workload run | met |
| Testbench in Verilator and in the simulator | passes | 17 of 17 bench items, and 24 of 24 gate-level items on the synthesized and final netlists, each from three random starts and from all ones (Verilator); 12 of 12 runs in the simulator | sign-off bench and gatesim; `make bench-sim` | met |
| Coverage | 90% of lines and branches | lines 97.95%, branches 96.34% | sign-off coverage | met |
| Mutants | sign-off's bar | 93.3% killed (control 100%); survivors 24 (open) and 26 (proved equivalent by `make proofs`) | sign-off mutants; `make proofs` | met |
| Cell count at synthesis | 31,000 planned, corrected to 35,400 at METRIC_WIDTH 12 | 35,428 (sign-off counts 35,477 with ties and pads' buffers); 34,134 logic cells | `make synth`; sign-off size | met (within 0.1% of the corrected plan) |
| Starting utilization and outline | 56%, die area at most 7,745,100 um2 | 55.95%; core 1,940.16 x 1,939.14 um, die 2,783 x 2,783 um (7,745,089 um2) | `make utilization`; sign-off goals | met |
| Setup, every mode, slow corner, extracted | no violation | worst +0.712 ns (func and mbist), shift +17.3 ns | sign-off slack | met |
| Hold, every mode and corner | no violation | worst +0.141 ns (fast corner) | sign-off slack | met |
| Port budgets against the clock pin, crossings, exceptions | as the limits | constrained 26 of 26, sdc 34 of 34, crossings 15 of 15 | sign-off | met |
| Clock tree | fanout 8, clock slew 150 ps at typical | clocks 27 of 27 | sign-off clocks | met |
| Clock skew at port registers, own script | the tighter of 2% of the period and 300 ps | shift 0.241 ns at slow (0.167 typical, 0.121 fast); func and mbist 0.050 ns | `make port-skew` | met |
| Slew, load, fanout | Liberty's limits, 5 pF board load | electrical 28 of 28 | sign-off electrical | met |
| Static IR drop, heavier load (memory test, 70.2 mW) | 1.6% at the load, 2% at 1.25 times | 0.425% (5.10 mV) | sign-off ir | met |
| Static IR drop, receive load (44.3 mW) | as above | 0.335% (4.02 mV) | `make signoff-receive` | met |
| Static IR drop of both loads at 1.25 times, own script | 2% per rail | receive 44.9 mW: 0.42% VDD, 0.29% VSS; memory test 70.9 mW: 0.54%, 0.29% (testbench activity of the final netlist) | `make backend-checks` (testbench activity) | met |
| Spare cells | 1% of instances, every cell within 200 um | 1.58% (704 cells, 576 gates and 128 scan flip-flops), farthest 159.5 um | `make backend-checks` | met |
| Decap | 4% of the standard-cell area | 4.88% | `make backend-checks` | met |
| Scan | six chains, flushed | 557 x 5 and 556, 0 bits wrong | `make scan-shift` on the final netlist | met |
| Control outputs after reset | none unknown | none unknown in 2,000 cycles | `make fourstate` on the final netlist | met |
| Equivalence | proved | sign-off equiv 6 of 6 and rtl 7 of 7; placed netlist proved by `make equivalence` | sign-off; CI | met |
| Routing | Metal1 to Metal5, no violation, no open or short | routing 6 of 6, 0 violations; antenna 1 of 1 | sign-off | met |
| DRC and LVS of the final GDS | clean, the kit's decks and density | DRC 3 of 3 and LVS 27 of 27 at the release (main rules, as a release of over 10,000 cells takes them); the same layout also passed with the extra rules in build `tm` (`runs/test_clock_mux.rst`); sign-off does not count the 886 Pad.fR markers where the kit's bond pad meets its I/O cell (`doc/integration.rst`) | sign-off drc and lvs | met |
| Faults that the project's checks must catch | caught | 7 of 7: the masked memory compare, a soft-bit word launched off the falling edge and a late state write-back (testbench); a scan chain cut, two flip-flops swapped, a spare cluster moved away and decap halved (own layout checks) | sign-off faults at the release | met |
| Hand-off views that rebuild | equal | 8 of 8: pad list, scan chains and pattern, spare cells, memory test and the three SDCs | sign-off rebuilt | met |

## Release 1.0

Release 1.0 is commit 686447c. To rebuild it, check it out with `build/` a link to an empty folder outside the checkout, and run `make signoff`. It builds the layout from synthesis to the final GDS at eight threads (`make gds BUILD=build/release THREADS=8`, about eight minutes) with the hand-off views (`make handoff`), records the main figures, runs the whole sign-off at the release bars (`signoff run signoff/iboc_chip.toml -D build=build/release --release`), the receive load's power and drop (`make signoff-receive`), the project's own checks (`make checks backend-checks`) and the pictures. The layout repeats exactly at that thread count: the clean build's DEF at every stage equalled build `tm`'s.

Closed in this release: the port-register skew in shift (test clock lines and lockup latches beside their launching flip-flops, `runs/test_clock_mux.rst`); the SPI launch of a standard mode 0 host, now timed, and the 2 ns hold that spi_miso gives the host (`doc/interface.rst`); the project's IR script on the testbench's activity (`runs/ir_activity.rst`); four of the six surviving mutants killed and one proved equivalent (`doc/design_review.rst`); the simulation findings without specify blocks and from random two-state starts; the hand-off views (`doc/handoff.rst`, `handoff/`) and the integration notes (`doc/integration.rst`); the metal-only ECO path, signed off on the earlier release layout (`runs/metal_eco.rst`).

## Release 1.1

Release 1.1 adds STATUS bit 5, `clipped`, as a change in metal only on the layout of release 1.0: sticky and cleared by writing 1, it is set when a branch A soft bit that the soft-bit buffer takes was limited to the metric range. Branch B's soft bits and the branch sums are not observed, because the release netlist has branch B's send strobes only across the transform strip from the limit decisions. The specification, interface specification, model, cases, testbench and RTL change only in `eco/status_clipped.patch`, which make applies to a copy; the frozen files stay those of release 1.0.

**Release 1.1 is signed off.** `make release-1.1`, run from a clean checkout at commit 0587b26 with an empty build folder, rebuilt release 1.0's layout (equal to it), made the ECO and ended the whole run of its own sign-off configuration at the release bars in **SIGNOFF PASS** (33 checks passed, frozen among them; levels not applicable). Equivalence proves the ECO's netlist equal to the patched RTL, the frozen check finds nothing changed outside the edit's three registers and no cell added, removed, resized or moved, and 38 nets were routed again, the plan's own 38. The receive load and every own check on the ECO layout passed too. The commits after 0587b26 change only the README, the records and `tools/README.rst`.

The edit takes twelve spare gates and two spare flip-flops, moves one pin and changes 38 nets (`eco/status_clipped_plan.py` finds the tapped nets by function on the release netlist). Every other wire is held where it lies while the edit's nets are routed, so only Metal1 to Metal5, Via1 to Via4 and the metal fill differ from release 1.0 (13 of 58 GDS layers). The new flip-flops stay outside the scan chains. `runs/release_1_1.rst` is the record, `handoff/release_1_1/` holds the small hand-off views, and `runs/release_1_1.png` shows the edit's cells and wires.

| Figure | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|
| Sign-off verdict at the release bars | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 33 checks (with frozen) | `make signoff`; `make release-1.1` |
| Setup, func and mbist, slow; hold, fast | +0.712 ns; +0.141 ns | +0.712 ns; +0.141 ns | sign-off slack |
| New paths, setup at slow; hold at fast | | +4.195 ns; +0.388 ns | flow extraction, ECO finish stage |
| Cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 38 (goal at most 38) | sign-off frozen and goals |
| Changed GDS layers | | 13 of 58: Metal1 to Metal5, Via1 to Via4, metal fill of Metal2 to Metal5 | `make metal-eco-masks` |
| Memory test power and drop; receive | 70.2 mW, 0.425%; 44.3 mW, 0.335% | 70.2 mW, 0.425%; 44.3 mW, 0.335% | sign-off power and ir |
| Mutants, control; coverage | 93.3%, 100%; 97.95%, 96.34% | 93.3%, 100%; 97.97%, 96.37% | sign-off, on the patched RTL for 1.1 |
| Faults caught | 7 of 7 | 8 of 8 (with the flag set without the write strobe) | sign-off faults |
| Spares free, farthest cell; decap | 704, 159.5 um; 4.88% | 690, 159.5 um; 4.88% | `make release-1.1-checks` |
| Scan flush; four-state; port skew in shift | 0 bits wrong; none unknown; 0.241 ns | 0 bits wrong; none unknown; 0.242 ns | own checks |

To rebuild it, run `make release-1.1` from a clean checkout with `build/` a link to an empty folder: it builds release 1.0's layout, the ECO (`make release-1.1-eco`), the hand-off views, the recorded and the whole sign-off run of `signoff/iboc_chip_clipped.toml`, the receive load (`make release-1.1-receive`), the own checks (`make release-1.1-checks`) and the picture, each in release 1.1's own folders.

## Open

- Mutant 24 (``state == IDLE`` stuck at 1 in the sequencer's block position) survives sign-off's mutant check. It needs a symbol boundary while the sequencer is busy, which the specified sample rate does not allow, and its bounded proof (`tests/unit/proofs/boundary_idle`) was undecided after 25 minutes. Mutant 26 also survives sign-off's check, and the project's own proofs (`make proofs`) show it equivalent.
- In the simulator from one random two-state start, three runs print BENCH PASS but exit 1: the post-processing's state-macro assertion fires at 4.8 ns, because the reset mux cell's output is not evaluated again at the random start. Every run passes without specify blocks and from the other random starts.
- The flow's synthesis and layout time with the kit's standard-cell Liberty (revision 0.1.4), sign-off with the flow platform's copy (0.1.3). Their delay tables agree within 0.3%, but the kit's file gives every input pin a capacitance range, and the timer loads setup paths with its top and hold paths with its bottom. On the earlier release layout the worst setup slack was 0.012 ns on the kit's views and 0.309 ns on the platform's; elsewhere they differ by 0.18 ns or less in setup and 0.02 ns or less in hold. The flow keeps the kit's views, the more pessimistic (`runs/flow_views.rst`).
- A standard mode 0 SPI host is met with the full 40% budget after the falling edge only because the tester's hold on the tuner and SPI inputs in shift is taken as 10% of the period (5 ns); a tester that changes them with the clk edge would need hold delay on those inputs again (`doc/integration.rst`, Scan).
- The first metal-only ECO (STATUS bit 1 reading idle through one spare inverter, `eco/status_idle.*`) routed its nets without holding the others; on release 1.0 the router also moved a neighbouring spare's tie net, so its goal of at most three rerouted nets fails (four), and it is not signed off on release 1.0 (`runs/metal_eco.rst`). Release 1.1's ECO holds every other wire.
- Release 1.1's flag observes branch A's soft bits only: the release netlist has branch B's send strobes only across the transform strip from the limit decisions (Release 1.1 above). Its testbench does not reach, at cycle level, a core reset that falls between clip_event and the flag's update, nor a window move while the flag is set; both hold by construction (the same register stage and reset as the buffer's write enable, and a flag on rst_n alone). The model places branch A's writes by a cycle constant measured at 14 partitions.
- Release 1.1 changes nine masks (Metal1 to Metal5, Via1 to Via4). Routing the edit's nets on Metal2 and Metal3 alone would have kept it to five, and keeping the start's metal fill outside the new wires' surroundings would have kept Metal5's fill, which moved over most of the die because its pitch follows the layer's free area (`runs/release_1_1.rst`).
- The new flip-flops of release 1.1 are outside the scan chains, so its twelve gates and two flip-flops are tested only through STATUS.
- Fill is the project's own (`scripts/stream_gds.py`): the squares of each part of the free region lie on an origin of their own, and those that come too near a neighbour are taken out.

## Building

`make` drives every stage from committed files, with results under `build/` (keep it a link to a folder outside the checkout). A stage is redone when the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan with pad ring, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees with the test clock lines, decap and spares, routing, the ECO on the routed database in every mode, fill cells, seal ring, metal and active fill and the merged GDS |
| `make signoff` | the release: layout, hand-off views, recorded figures, the whole sign-off at the release bars, the receive load, the own checks and pictures |
| `make signoff-receive`, `make signoff-run` | sign-off's power and drop on the receive load; the whole run at the ordinary bars |
| `make handoff`, `make handoff-files`, `make handoff-pictures` | hand-off views into BUILD/handoff, the small ones into `handoff/`, and the pictures (`doc/handoff.rst`) |
| `make metal-eco`, `make metal-eco-masks`, `make metal-eco-signoff` | the metal-only ECO on the finished layout of BUILD, its changed GDS layers and its sign-off (`runs/metal_eco.rst`) |
| `make release-1.1` | release 1.1 from a clean checkout: release 1.0's layout, the ECO by plan, hand-off views, recorded and whole sign-off, receive load, own checks and picture |
| `make release-1.1-eco`, `make release-1.1-receive`, `make release-1.1-checks`, `make release-1.1-handoff-files` | its steps one at a time; the ECO alone is `make metal-eco metal-eco-layout ECO_METHOD=plan` with ECO_BUILD, ECO_PATCH and ECO_PLANNER |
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
| `signoff/` | sign-off configurations of the chip, of release 1.1's ECO (`iboc_chip_clipped.toml`) and of the first metal-only ECO, locked limits |
| `handoff/` | the small hand-off views of release 1.0 and their manifest, written by `make handoff-files`; release 1.1's in `handoff/release_1_1/` |
| `eco/` | the ECOs' patches to a copy of the frozen tree, release 1.1's planner and its list of spares not to take, and the first ECO's netlist change |
| `doc/` | specification, interface specification, integration notes, hand-off reference, design review, pad list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
