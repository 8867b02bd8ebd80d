Receive power recovery (release 2.0)
====================================

Release 1.0 clocks every flip-flop and the whole clk tree in every cycle. The datapath works for about
24,900 of the 302,400 cycles of a symbol, so the receive power that sign-off had measured over the busy
interval (44.3 mW) said little about the energy of a symbol. Release 2.0 gates the clock of each unit
that idles between symbols and of registers that hold between events, with release 1.1's function.

The window
----------

Every figure below is sign-off's power check on the final netlist with extracted parasitics, on the
workload run of the testbench in func (``make power-symbol``, a variant of the sign-off configuration
whose power check takes the window's times as numbers). The window is one symbol of the testbench's
sample clock, 2,160 sample periods of 1,343.36 ns (2,901,657.6 ns), in steady state. It ends at the
busy_end_ns of the workload run's second processed symbol on release 1.0, which is also the symbol
that the receive load takes, and it is fixed in absolute times for every release:

.. list-table::
   :header-rows: 1

   * - Window
     - From (ns)
     - To (ns)
     - Length (ns)
   * - Symbol
     - 3,150,395.4
     - 6,052,053.0
     - 2,901,657.6
   * - Idle part
     - 3,150,395.4
     - 5,813,309.0
     - 2,662,913.6
   * - Busy part (the receive load, busy_start_ns to busy_end_ns)
     - 5,813,309
     - 6,052,053
     - 238,744

The power check ran the whole window on one run of the workload (the run lasts 9,024,194 ns), so no
tiling was needed.

Baseline: release 1.0
---------------------

``make power-baseline`` rebuilt release 1.0 from its commit (686447c) in a folder of its own at eight
threads, with a final DEF equal to the release's, and ran the receive load and both windows on it.
``scripts/power_breakdown.py`` wrote ``runs/power_baseline.csv`` from the three runs' reports and
``power/instances.tsv``.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Symbol
     - Idle part
     - Busy part
   * - Total
     - 23.89
     - 23.28
     - 44.34
   * - Clock tree
     - 6.74
     - 6.74
     - 6.74
   * - Sequential
     - 14.31
     - 14.35
     - 15.20
   * - Combinational
     - 0.68
     - 0.19
     - 6.12
   * - Macro
     - 0.19
     - 0.01
     - 14.40
   * - Pad
     - 1.98
     - 1.99
     - 1.88
   * - Leakage
     - 0.01
     - 0.01
     - 0.01

Over the idle part, 21.1 of 23.3 mW are the clock tree and the flip-flops' clock pins, and the pads'
2.0 mW are sb_clk, which runs whenever rst_n is high. By unit (cells with a unit's name, tree buffers
apart), the idle part draws 3.79 mW in post-processing, 3.00 in the transform engine, 2.35 in the front
end, 2.45 in the memories' output registers (0.29 for each state macro, 0.15 for each of the others),
0.59 in the soft-bit port, 0.58 each in the sequencer and the register file, 0.56 in the spare
flip-flops and 0.26 in the memory test engine.

Design
------

The baseline says where the idle power goes: 21.1 mW of the idle part's 23.3 mW are clock, the tree
and the flip-flops' clock pins, because every register is clocked in every cycle. Each unit that
idles between symbols therefore gets a gate of its own, and so do the groups of registers that hold
between events (the front end and the deviation meter between sample pairs, the register file, the
soft-bit port, the sequencer, the memory test engine and the 14 memory output registers), 22 gates in
all, with 3,110 of the 3,148 flip-flops on clk behind them (Specification, Clock gating). The memories
already kept their enables low and their address and data held when idle, except for the twiddle
table's and state macros' inputs from the transform engine, which its gate now holds.

Layout runs that decided something
----------------------------------

All runs are release 1.0's floorplan at eight threads; sign-off figures are its slack, clocks and
electrical checks on the run's final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Electrical
     - Result
   * - r2a
     - gated RTL with the gated-clock flow
     - +0.231
     - +0.106
     - one net at 333 fF against 300
     - symbol power 6.58 mW; worst paths inside post-processing, whose gated tree spans the middle strip (launch 0.57 ns after capture)
   * - r2b
     - a copy of each gate for its registers north of the middle strip (four gates)
     - +0.150
     - +0.151
     - one net at 314 fF
     - post-processing paths fixed (+0.55 or more); a sequencer select to the state macros' data pins had five hold cells on its trunk; equivalence of the placed netlist with the RTL ended undecided, with the copies as registers without partner
   * - r2c
     - as r2b, ECO setup margin 0.4 ns and load margin 30%
     - +0.385
     - +0.151
     - one pin at 2.617 ns slew against 2.507
     - the copies are not kept, since equivalence can't pair them with the RTL
   * - r2d
     - as r2a, with r2c's ECO margins
     - +0.215
     - +0.128
     - pass
     - the same three post-processing endpoints as r2a
   * - r2e
     - as r2d, with a useful-skew step in the ECO for registers clocked well before their launching register
     - +0.215
     - +0.128
     - pass
     - the step found no register: the flow's extraction put the two ends of post-processing's tree 0.15 ns apart where sign-off's puts them 0.57 ns apart, so the step was taken out again; the layout equals r2d's
