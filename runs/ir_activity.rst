ir_activity
===========

The project's IR-drop script (``scripts/ir_drop.py``, run by ``make backend-checks``) on the release
layout, first on its estimated activity and then on the testbench's switching activity of the final
netlist, against sign-off's power and ir checks on the same layout.

The miss
--------

On estimated activity the script put receive above the memory test, at twice the power that
sign-off measures from the testbench::

  receive: 101.0 mW (estimated activity), VDD drop at 1.25 times the load 7.62 mV, 0.63 % of 1.2 V
  bist: 83.8 mW (estimated activity), VDD drop at 1.25 times the load 6.62 mV, 0.55 % of 1.2 V

Sign-off puts the memory test first (70.1 mW against 44.3 mW). Both passed the limit either way, but
the two results ranked the loads in opposite order, so only one of them could size the grid.

Cause
-----

The estimate sets every net to one toggle in ten cycles and gives each of the 14 macros an enable
duty of 5/14 for receive, so that all of them see address and data toggles in every cycle. The
macro group alone came to 65.2 mW for receive, more than the 62.9 mW that the same estimate gives
the memory test, where all 14 macros are accessed in every cycle through their test ports. In the
testbench's busy interval of receive the macros draw 14.4 mW, less than a third of the memory
test's 46.6 mW, because the memories that are idle hold their inputs. The same one-in-ten rate on
the outputs put 10.4 mW into the pad group against 2.3 mW from the testbench.

========================  ==================  ==================  ==================
Group (mW)                receive, estimate   receive, testbench  memory test,
                                                                  testbench
========================  ==================  ==================  ==================
sequential                15.8                15.0                13.9
combinational             4.6                 6.5                 1.2
clock                     5.2                 6.8                 6.8
macro                     65.2                14.4                46.6
pad                       10.4                2.3                 2.3
total                     101.0               45.1                70.8
========================  ==================  ==================  ==================

The estimate of the memory test was 83.8 mW (macros 62.9 mW). Both estimates were read without
parasitics. With the layout's parasitics, ``--estimate`` now gives 109.0 mW for receive and 86.6 mW for
the memory test (0.69% and 0.57% on VDD at 1.25 times), so the order stays wrong.

Fix
---

``make activity`` runs the workload and mbist runs of the testbench on the RTL in the simulator,
which print their intervals (``FIGURE busy_start_ns``, ``busy_end_ns``, ``bist_start_ns``,
``bist_end_ns``), and then on the final netlist with the kit's cell, pad and memory models up to
the end of each interval, dumping the netlist's nets inside it into a VCD. The timer takes
activity only at cell pins, so the IR script declares each net of the VCD again at every pin on it
under the same identifier code and reads that copy with ``read_vcd``. It also reads the layout's
parasitics, which add about 5 mW of switching power to receive. Estimated activity is now used only
with ``--estimate``, and its output says that its figures are a floorplanning estimate and no
result. A run whose VCD annotates less than 95% of the pins fails.

The netlist reaches the busy interval only after the workload's first 2.9 ms (or 5.8 ms, see
below) and the BIST interval after 4.5 ms, so each run simulates that much. On the release
layout the whole of ``make backend-checks`` took 10 min 45 s: the two RTL runs about 25 s each, the
netlist runs 3.6 min (workload, 608 MB of VCD) and 3.0 min (mbist, 93 MB), and the IR script two
timer sessions of about 1.5 min each.

Results
-------

``make backend-checks BUILD=build/h_power/rel THREADS=3`` on a copy of the release build's final
DEF, netlist and parasitics (commit f708cdb)::

  receive: 45.1 mW, 14.4 mW of it in the macros (testbench activity of 150580 pins, 99.5 %, ...)
  receive: VDD drop at 1.25 times the load 4.93 mV, 0.41 % of 1.2 V
  receive: VSS drop at 1.25 times the load 3.44 mV, 0.29 % of 1.2 V
  bist: 70.8 mW, 46.6 mW of it in the macros (testbench activity of 150580 pins, 99.5 %, ...)
  bist: VDD drop at 1.25 times the load 5.83 mV, 0.49 % of 1.2 V
  bist: VSS drop at 1.25 times the load 3.36 mV, 0.28 % of 1.2 V
  heavier load: bist (70.8 mW)

====================  ==========  ==================  ==================  ==================
Load                  Method      Power (mW)          Drop at 1.25 times  Drop at the load
                                                      (VDD, VSS)          (worst rail)
====================  ==========  ==================  ==================  ==================
receive               estimate    101.0               0.63%, 0.37%        0.50%
receive               testbench   45.1                0.41%, 0.29%        0.33%
receive               sign-off    44.3                not computed        0.324%
memory test           estimate    83.8                0.55%, 0.32%        0.44%
memory test           testbench   70.8                0.49%, 0.28%        0.39%
memory test           sign-off    70.1                not computed        0.384%
====================  ==========  ==================  ==================  ==================

The limit is 2% per rail at 1.25 times the load. Both loads now rank as sign-off ranks them, and
their power lies within 2% of sign-off's. The rest is the parasitics (the flow's extraction here,
sign-off's own there) and the pads, whose core-side switching the script counts.

What went unchecked
-------------------

* The netlist runs stop at the end of their interval, so the workload run ends before its first
  symbol is checked. The mbist run matched symbol 0 on the netlist before its interval began.
  Sign-off's gatesim check runs every testbench run to its end on the final netlist, in Verilator.
* The intervals come from the testbench in the checkout at the time. The release figures above
  were taken with a testbench in which the workload's slowest symbol was symbol 1 (5,813,309 to
  6,052,053 ns, 24,875 cycles); with the committed testbench of f708cdb it is symbol 0 (2,911,483
  to 3,150,222 ns), on which an earlier run of the same timer script gave 44.9 mW.
* The kit's memory models report hold violations at the clock edge, since the netlist runs without
  delays. The same reports come in ``make bench-sim`` on the RTL, and every check of the testbench
  up to the end of each netlist run passed.
* Activity is counted without cell delays, so glitches are left out, as in sign-off.
