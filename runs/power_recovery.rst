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
   * - r2f
     - as r2d, with r2b's gate copies made at the start of the tree stage, after the placed netlist that equivalence takes
     - +0.236
     - +0.153
     - a leaf at fanout 9 (a memory leaf on the net in front of a copied gate)
     - the worst path moved to the memory test engine's broadcast data into the far state macro; shift skew 0.507 ns; not kept

Clock skew at the port registers
--------------------------------

The project's port-skew script, on sign-off's extracted parasitics, is the check that these runs did
not close. In shift every flip-flop is a port register, and release 1.0 held them within 0.241 ns of
the mean. With 22 gated trees the spread after routing was 0.516 ns at slow in r2d, 0.306 in r2c and
0.507 in r2f, where the tree stage's own estimate had been 0.2 ns or less. On r2d the late end is the
state macros' output registers (+0.21 to +0.25 ns) and two leaves of the transform engine (+0.5 ns),
and the early end the spi_sclk domain behind its test clock line (-0.51 ns), whose delay was set
against the tree stage's mean. In func the 30 port registers on clk (the chains' first and last
flip-flops, among them a state macro's output register, and the memory test's status) spread 0.374
ns against the 0.192 ns of 2% of the period.

The flow's own extraction sees part of it. On r2d's final layout the port-skew script reads 0.438 ns
in shift at slow with the flow's parasitics, against 0.516 ns with sign-off's, with the spi_sclk
domain at the early end in both; but for the worst setup path it puts post-processing's launching
and capturing registers 0.15 ns apart where sign-off's parasitics put them 0.57 ns apart. At about the
same capacitance, sign-off's extraction gives the clock nets two to four times the resistance of the
flow's (a leaf net of post-processing: 566 against 150 ohm, in 18 against 13 resistors). No balancing
step after routing was written in this release; bringing the flow's clock-net resistance to sign-off's
is the step before one.

Release 2.0
-----------

``make signoff`` from a clean checkout of commit b38cb12 rebuilt r2d's layout (its hand-off views
equal to those committed from r2d), ended the whole sign-off run at the release bars in SIGNOFF PASS
(32 checks; frozen and levels not applicable), and measured the receive load and both windows on it
(``make power-symbol``; ``runs/power_release_2_0.csv``, written by ``scripts/power_breakdown.py``). Its last
step stopped where the port-skew script failed (scan flush, four-state run and flat timing had passed);
the rest of that step (``make -k utilization backend-checks gating-check handoff-pictures
routed-picture BUILD=build/release``) was then run by hand in the same checkout, and passed.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Symbol, release 1.0
     - Symbol, release 2.0
     - Idle part, release 2.0
     - Busy part, release 1.0
     - Busy part, release 2.0
   * - Total
     - 23.89
     - 6.58
     - 5.03
     - 44.34
     - 35.44
   * - Clock tree
     - 6.74
     - 2.35
     - 2.02
     - 6.74
     - 5.95
   * - Sequential
     - 14.31
     - 1.35
     - 0.83
     - 15.20
     - 6.46
   * - Combinational
     - 0.68
     - 0.72
     - 0.18
     - 6.12
     - 6.76
   * - Macro
     - 0.19
     - 0.19
     - 0.01
     - 14.40
     - 14.40
   * - Pad
     - 1.98
     - 1.98
     - 1.99
     - 1.88
     - 1.88
   * - Leakage
     - 0.01
     - 0.02
     - 0.02
     - 0.01
     - 0.02

The symbol's receive power falls by 72%, against the 40% asked for, and the busy interval's by 20%.
Over the idle part, what remains is sb_clk's pad (1.99 mW), which runs whenever rst_n is high, the
tree in front of the gates with the memory leaves (1.82 mW in tree buffers), the front end, which
takes a sample pair every 140 cycles (0.57 mW), and the tuner receiver (0.09 mW). The memory test, the
heavier load, draws 64.2 mW against 70.2 mW, with a static drop of 0.368%.

Lines from the release run's log (``make signoff`` at b38cb12), the whole sign-off run first:

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  grid         11 of 11 items passed, 107 s
   PASS  crossings    15 of 15 items passed, 125 s
   PASS  bench        17 of 17 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   28 of 28 items passed, 202 s
   PASS  slack        63 of 63 items passed, 204 s
   PASS  corners      21 of 21 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  constrained  26 of 26 items passed, 437 s
   PASS  clocks       27 of 27 items passed, 440 s
   PASS  sdc          34 of 34 items passed, 516 s
   PASS  exceptions   3 of 3 items passed, 554 s
   PASS  macros       19 of 19 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  power        5 of 5 items passed, 660 s
   PASS  routing      6 of 6 items passed, 693 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 775 s
   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  lvs          27 of 27 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 1824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 442 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iboc_chip: 32 passed; not applicable: frozen, levels

The receive load, the symbol and its idle part, and the own checks:

::

   figures: power_mw=35.445
   figures: power_mw=6.583
   figures: power_mw=5.0251
   scan shift: PASS (iboc_chip.v, 6 chains)
   four-state: PASS
   flat timing: PASS (routed, extracted)
   fault: func slow_1p08V_125C clk: u_core.state_a_up.dout[61]$_DFF_P_ is 0.374 ns from the mean, over 0.192 ns
   fault: shift slow_1p08V_125C clk: u_core.u_spi_slave.rd_addr[1]$_DFFE_PN0P_ is 0.516 ns from the mean, over 0.300 ns
   port skew: FAIL
   utilization: PASS
   spare cells: 704 of 46783 instances (1.50 %), 576 gates and 128 scan flip-flops
   decap: 2767 cells, 30767 um2, 4.77 % of 645676 um2 of standard cells
   gating-check: PASS, 12 runs with identical ports
