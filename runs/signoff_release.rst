signoff_release
===============

The whole sign-off runs on the release build: ``make gds BUILD=build/release THREADS=8`` (the
layout of commit 9ca7c7f, the GDS streamed again at f8ce441), then
``signoff run signoff/iboc_chip.toml -D build=build/release -j 10 --record``.

Run 1 (configuration of commit 2221e9c)
---------------------------------------

Every check but drc passed. drc found 96 markers, all between fill shapes::

  FAIL  drc  3 of 8 items passed, 2276 s
        fail rule/AFil.b: 1 of 'Min. Activ:filler space = 0.42' at (605.44, 1070.19)
        fail rule/GFil.c: 5 of 'Min. GatPoly:filler space = 0.80' at (362.12, 1067.47) and 4 more
        fail rule/M2Fil.b: 70 of 'Min. Metal2:filler space = 0.42' at (1376.12, 986.31) and 69 more
        fail rule/M3Fil.b: 15 of 'Min. Metal3:filler space = 0.42'
        fail rule/M4Fil.b: 5 of 'Min. Metal4:filler space = 0.42'

The fill script lays each part of the free region on an origin of its own, and squares in two
parts that lie close together came within 0.06 to 0.36 um of each other. It now takes out every
fill square nearer than its pattern's space to another one (252 on Metal1 to Metal5, 8 of gate
poly, 2 of active), commits 70deae6 and f8ce441.

Run 2 (commit f8ce441)
----------------------

::

  PASS  lock, design, size, structure (7), placement (3), antenna (1), bench (17), grid (11),
        crossings (15), equiv (6), parasitics (3), electrical (28), slack (63), corners (21),
        coverage (3), constrained (26), clocks (27), sdc (34), exceptions (3), routing (6),
        macros (19), power (5), rtl (7), ir (2), gatesim (24), mutants (2), lvs (27), drc (3), goals
  PASS  drc  3 of 3 items passed, 2182 s
        note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  exceptions   note: not proved here, and so in need of the project's proof or assertion:
        the multicycle paths ... at constraints/iboc_chip.sdc:115, constraints/iboc_chip.sdc:117
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iboc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two multicycle paths are the soft-bit outputs, launched where sb_clk falls; the testbench's
soft-bit monitor fails every run in which these outputs change elsewhere.

Figures (report.json of run 2)
------------------------------

==========================================  ==========================================
setup slack, worst                          +0.309 ns (func and mbist, slow corner)
hold slack, worst                           +0.152 ns (fast corner)
shift mode setup, slow                      +15.10 ns
clock slew, worst at typical                81 ps
clock latency, mean                         2.10 ns
power, memory test                          70.05 mW (macros 46.55 mW)
static drop, memory test                    0.384% (4.61 mV)
synthesized cells                           35,601 (sign-off's count)
placed cells, cell area                     44,083, 609,925 um2
utilization (cells and macros over core)    59.79%
wire length                                 3,099,784 um, 327,918 vias, nothing above Metal5
coverage                                    lines 97.3%, branches 95.5%
mutants killed                              90% (control 80%)
==========================================  ==========================================

The receive load, judged by the same configuration with ``-D power_mode=func -D
power_test=workload -D power_from=busy_start_ns -D power_to=busy_end_ns --only power,ir`` on
build r3, drew 44.33 mW with a static drop of 0.324%; the memory test stays the load that sizes
the grid.

The project's own flat timing, on the final netlist with sign-off's parasitics, gives the same
worst slack in every mode and corner (``make flat-timing``, after commit de50582).

Run 3 (commit 9a35cc8)
----------------------

The same layout, with the configuration and testbench of commit 9a35cc8: the mbist case now
pulses rst_n after the memory test (a better test for the surviving mutant 90), the test pins
have their budgets in the specification, and the own scripts time on sign-off's views::

  PASS  drc          3 of 3 items passed, 2526 s
  PASS  mutants      2 of 2 items passed, 1320 s
        (survivors 3, 24, 26, 92, 93, 103; mutant 90 is now killed)
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS iboc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 2's but for the control mutants killed (85%, from 80%) and the bench's own
run time (30.3 s in all). runs/signoff.csv holds this run's figures.
