# Huangshan-IBOC

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal from two tuners on one station. Each branch is transformed by a 2,048-point FFT, equalized from its reference subcarriers, tracked against spillover from the analog FM host, weighted by its own SINR and summed with the other branch into soft bits for the host's deinterleaver and Viterbi decoder. The core runs at 104.19 MHz, 140 times the 744.1875 kS/s sample rate, with 14 SRAM macros, 35,552 standard cells at synthesis, 69 pads and a die of 2,783 x 2,783 um.

![Routed chip](runs/routed.png)

The picture is the routed and filled chip of the release build (`make gds`, commit 9ca7c7f).

## Status

**SIGNOFF PASS** on the release layout: `signoff run signoff/iboc_chip.toml -D build=build/release --record` passed all 29 checks that apply, in func, shift and mbist at the slow, typical and fast corners (run at commit 9a35cc8, `runs/signoff_release.rst`). The RTL is frozen (see the specification, Size), and `make gds` rebuilds the release layout from the committed files.

One target of the project's own scripts is open and stands in `signoff/pending`: clock skew at the port registers in shift mode (1.263 ns at the slow corner against 0.300 ns; see `runs/test_clock_mux.rst`). Further weaknesses that are known and not closed are listed under Open below.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Symbol latency, both branches, widest mode | at most 26,000 cycles | 24,874 cycles | sign-off bench, workload run (release) | met |
| Testbench in Verilator and in the simulator | passes | 17 of 17 bench items and 24 of 24 gate-level items on the synthesized and final netlists (Verilator); 12 of 12 runs in the simulator | sign-off bench and gatesim (release); `make bench-sim` | met |
| Coverage | 90% of lines and branches | lines 97.3%, branches 95.5% | sign-off coverage (release) | met |
| Mutants | sign-off's bar | 90% killed (control 85%), passes; six survivors listed in `doc/design_review.rst` | sign-off mutants (release) | met |
| Cell count at synthesis | 31,000 planned, corrected to 35,400 at METRIC_WIDTH 12 | 35,552 (sign-off counts 35,601 with ties and pads' buffers); 34,097 logic cells | `make synth` at RTL freeze; sign-off size | met (within 0.5% of the corrected plan) |
| Starting utilization and outline | 56% | 56.02%; core 1,940.16 x 1,939.14 um, die 2,783 x 2,783 um | `make utilization` (release) | met |
| Setup, every mode, slow corner, extracted | no violation | worst +0.309 ns (func and mbist), shift +15.1 ns | sign-off slack (release); own flat timing agrees to the picosecond | met |
| Hold, every mode and corner | no violation | worst +0.152 ns (fast corner) | sign-off slack (release) | met |
| Port budgets against the clock pin, crossings, exceptions | as the limits | constrained 26 of 26, sdc 34 of 34, crossings 15 of 15 | sign-off (release) | met |
| Clock tree | fanout 8, clock slew 150 ps at typical | clocks 27 of 27; clock slew 81 ps | sign-off clocks (release) | met |
| Clock skew at port registers, own script | the tighter of 2% of the period and 300 ps | func and mbist: met (largest spread 0.086 ns); shift: 1.263 ns at slow | `make port-skew` (release) | open in shift, see `signoff/pending` |
| Slew, load, fanout | Liberty's limits, 5 pF board load | electrical 28 of 28 | sign-off electrical (release) | met |
| Static IR drop, heavier load (memory test, 70.1 mW) | 1.6% at the load, 2% at 1.25 times | 0.384% (4.61 mV) | sign-off ir (release) | met |
| Static IR drop, receive load (44.3 mW) | as above | 0.324% (3.9 mV) | sign-off ir with the receive workload (`-D power_mode=func ...`, build r3) | met |
| Static IR drop of both loads at 1.25 times, own script | 2% per rail | receive 0.63% VDD, 0.37% VSS; memory test 0.55%, 0.32% (estimated activity) | `make backend-checks` (release) | met |
| Spare cells | 1% of instances, every cell within 200 um | 1.58% (704 cells), farthest 159.5 um | `make backend-checks` (release) | met |
| Decap | 4% of the standard-cell area | 4.86% | `make backend-checks` (release) | met |
| Scan | six chains, flushed | 557 x 5 and 556, 0 bits wrong | `make scan-shift` on the final netlist (release) | met |
| Control outputs after reset | none unknown | none unknown in 2,000 cycles | `make fourstate` on the final netlist (release) | met |
| Equivalence | proved | sign-off equiv 6 of 6 and rtl 7 of 7; placed netlist proved by `make equivalence` | sign-off (release); CI | met |
| Routing | Metal1 to Metal5, no violation, no open or short | routing 6 of 6, 0 violations; antenna 1 of 1 | sign-off (release) | met |
| DRC and LVS of the final GDS | clean, the kit's decks with the extra rules and density | DRC 3 of 3, no marker (sign-off does not count the 886 Pad.fR markers where the kit's bond pad meets its I/O cell); LVS 27 of 27 | sign-off drc and lvs (release) | met |

Runs: `release` is `make gds BUILD=build/release THREADS=8`, built at commit 9ca7c7f with its GDS streamed again at f8ce441; at the current commit `make gds` finds it up to date. "r3" is a build of `runs/eco_stage.rst` with the same ECO result as the release build. The sign-off report's excerpts are in `runs/signoff_release.rst` and its figures in `runs/signoff.csv` (written by `--record`). Earlier runs and what each decided are in `runs/`, with their rows in `runs/runs.csv`.

## Open

- Clock skew at the port registers in shift mode, by the project's own script: the tuner and SPI domains hang below their test clock muxes, which take clk from a leaf of its tree (`signoff/pending`, `runs/test_clock_mux.rst`). Sign-off's clocks check passes.
- The project's IR script runs on estimated activity, and puts receive (101 mW) above the memory test (84 mW); sign-off, from the testbench's activity on the final netlist, measures 44.3 mW for receive and 70.1 mW for the memory test. Both loads pass either way; the power grid is judged by sign-off on the memory test.
- Six mutants survive the testbench (`doc/design_review.rst`, Surviving mutants): three read as equivalent from the RTL (24, 26, 92) with no proof run, and three want tests that the bench cannot yet make (3, a faulty memory; 93, a stale sample that sets a symbol's peak deviation; 103, not analysed).
- In the simulator with `-nospecify`, every SPI read returns zero; with the kit models' specify blocks (as `make bench-sim` runs) and in Verilator the bench passes. The cause is not diagnosed; a sampling race in the testbench at the spi_sclk edge on which the chip changes spi_miso is the likely one.
- From a random two-state start in the simulator, the first SPI write after rst_n was lost in the spi run. The SPI frame state's asynchronous reset (spi_cs_n high or rst_n low) is written on its rising edge, and it is already high when simulation starts, so that the bit counter keeps its random start value until the first frame; in silicon the reset acts on its level. Not changed.
- The flow's own synthesis and layout time with the kit's standard-cell Liberty, whose pin capacitance ranges read the worst path some 0.3 ns slower than the flow platform's copy that sign-off uses; the flow is the more pessimistic of the two.
- Fill is the project's own (`scripts/stream_gds.py`): the squares of each part of the free region lie on an origin of their own, and those that come too near a neighbour are taken out.

## Building

`make` drives every stage from committed files, with results under `build/` (keep it a link to a folder outside the checkout). A stage is redone when the content of its inputs changes, not their dates.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan with pad ring, power grid, global placement with scan stitching, detailed placement |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, decap and spares, routing, the ECO on the routed database in every mode, fill cells, seal ring, metal and active fill and the merged GDS |
| `make test` | the model's tests and the own checks' tests on their faulty inputs |
| `make cases` | the test cases from the reference model |
| `make equivalence` | the placed netlist against the RTL |
| `make checks` | scan flush, four-state run, flat timing, port-register skew, starting utilization |
| `make backend-checks` | spare cells, decap, pad list and static IR drop of both loads on the final layout |
| `make early` | sign-off's early checks on the placed layout |
| `make ci` | what every landing runs: the README's test command |

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs the tests, sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement with the floorplan check, equivalence of that netlist with the RTL, and sign-off's early checks on the placed layout.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review, pad list |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
