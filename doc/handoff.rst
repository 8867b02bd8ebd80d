Hand-off views
==============

Huangshan-IBOC is handed over as a flat chip with its pad ring, seal ring and fill, in two
configurations: the two-branch chip ``iboc_chip`` and the single-tuner derivative ``iboc_single``.
The views of a top are written from the finished layout of a build folder by
``make handoff TOP=TOP BUILD=BUILD`` into ``BUILD/handoff`` (TOP is ``iboc_chip`` unless given). The
layout is read as it stands and is never rebuilt there, so ``make gds`` must have finished first. In
``make signoff`` the release views of ``iboc_chip`` are written by its part ``make chip`` into
``build/chip/handoff``, and those of ``iboc_single`` by ``make single`` into ``build/single/handoff``. The
sections below describe the views of ``iboc_chip``, and the derivative's are given under Single-tuner
derivative.

The small text views and the constraints rebuild equal from the same layout. ``make handoff-files``
copies them with the manifest into ``handoff/`` for ``iboc_chip`` and into ``handoff/iboc_single/``
for the derivative, and sign-off compares the copies with a fresh build (``[[rebuilt]]``). The other
views are rebuilt, not kept. Each manifest lists the size and SHA-256 of every view of its release
build.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Made by
   * - ``iboc_chip.gds``
     - Final GDS with seal ring, metal and active fill
     - Copy of ``final/iboc_chip.gds`` (``make gds``)
   * - ``iboc_chip.def``
     - Final placed and routed DEF
     - Copy of ``final/iboc_chip.def``
   * - ``iboc_chip.v``, ``iboc_chip_power.v``
     - Final netlist without and with the supply pins (VDD, VSS, IOVDD, IOVSS)
     - ``flow/handoff.tcl`` on the final DEF
   * - ``iboc_chip.lef``
     - Abstract of the die: 2,783 x 2,783 um, signal pins on Metal5 and supply pins on TopMetal2 at the bond pads, every layer in use blocked
     - ``flow/handoff.tcl``
   * - ``iboc_chip_CORNER.spef``
     - Parasitics at each corner (see Parasitics)
     - ``flow/handoff.tcl``
   * - ``iboc_chip_CORNER.sdf``
     - Cell and wire delays of each corner, func mode
     - ``flow/handoff_timing.tcl``, one session a corner
   * - ``iboc_chip_CORNER.lib``
     - Timing model of the chip at each corner, func mode
     - ``flow/handoff_timing.tcl``, one session a corner
   * - ``iboc_chip_MODE.sdc``
     - Constraints of func, shift and mbist, written after ``constraints/iboc_chip.sdc`` is read with
       ``TIMING_MODE`` set and the clock tree built, as sign-off reads them
     - ``flow/handoff_sdc.tcl`` (OpenROAD's ``write_sdc``)
   * - ``pad_list.csv``
     - Pads in bonding order with bond pad centre, instance, cell, net and direction
     - ``scripts/handoff_text.py``
   * - ``scan_chains.txt``, ``scan_pattern.txt``
     - Scan chain definition with the shift settings, and a short shift pattern with its expected output
     - ``scripts/handoff_text.py``
   * - ``spare_cells.csv``
     - Spare cells with instance, cell, cluster, placement origin, orientation and the clock of each flip-flop
     - ``scripts/handoff_text.py``
   * - ``memory_test.txt``
     - Memory test procedure and expected result
     - ``scripts/handoff_text.py``

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and MODE is func, shift or mbist.
Every corner is written in a session of its own, because with several corners loaded the fast
model takes the slow clock-to-output delays. The timing models are written from a copy of the
constraints without ``set_driving_cell``, which a model would otherwise count into every input arc.
The layout tool writes IOVDD in each model's ``voltage_map`` at the core voltage of the corner. The
pad supply is 3.3 V nominal and 3.0 V at the slow corner.

Parasitics
----------

The kit gives extraction rules for the typical process only, so the SPEF is extracted once by the
flow's extraction of the routed layout, with every routing and cut layer at the technology LEF's
resistance. The three files are that extraction with every ground and coupling capacitance scaled
by 1.098 (slow), 0.980 (typical) and 0.863 (fast) (``*C_UNIT``), which brings it to sign-off's own
extraction and its maximum and minimum RC of 1.12 and 0.88 times its nominal. Resistance is the same
at every corner. The nets between the ports and their pads, which have no routed wire, are left out,
as sign-off's extraction leaves them out. On the layout of release 2.3 these files put every
register's clock within 13 ps of sign-off's at slow and 9 ps at fast (``make correlation`` in the
release run, ``make signoff`` on a clean checkout of commit 5b36283, run r23r3).

The worst slack of the views in func mode, read in the same sessions that wrote them
(``build/chip/handoff/work/timing_*.txt``), against the whole sign-off run of the same release run:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Sign-off (ns)
   * - slow_1p08V_125C
     - 0.422
     - 0.307
     - setup 0.479, hold 0.310
   * - typ_1p20V_25C
     - 2.250
     - 0.209
     - setup 2.151, hold 0.211
   * - fast_1p32V_m40C
     - 2.724
     - 0.104
     - setup 2.635, hold 0.106

The views' setup lies 0.057 ns below sign-off's at slow and 0.09 to 0.10 ns above it at typical and
fast, because their extraction reads capacitance a few percent away from sign-off's net by net, and a
different path can become the worst (Clock closure run record, What stays apart). Hold agrees within
3 ps.

Pads
----

``pad_list.csv`` numbers the 69 pads counter-clockwise from the north end of the west side:
bonds 1 to 13 on the west side, 14 to 29 south, 30 to 54 east and 55 to 69 north. Coordinates are
the centres of the 70 um bond pads in um from the die's lower left corner. The list has 21 inputs,
28 outputs, 12 core supply pads and 8 pad supply pads, and it equals ``doc/pad_list.csv``, which is
written from the floorplan. ``runs/bonding.png`` is the bonding diagram of the die, drawn from the
list (``make handoff-pictures``). Every core supply pad must be bonded, because the core grid is fed
from those pads alone.

Scan
----

During shift the tester holds the following pins, with clk at a period of 50 ns:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Pin
     - Value
     - Reason
   * - test_mode
     - 1
     - Every flip-flop is clocked by clk, and every internal reset comes from rst_n.
   * - scan_en
     - 1
     - Every flip-flop takes its scan input.
   * - rst_n
     - 1
     - The resets are released.
   * - bist_en
     - 0
     - The memory test is off.
   * - spi_cs_n
     - 0
     - spi_cs_n high resets the SPI frame flip-flops asynchronously.

There are six chains from ``scan_in[n]`` to ``scan_out[n]``, each of 568 flip-flops. Flip-flops are grouped by their root clock, so the registers behind the clock gates are in the chains of clk.
Chain 0 starts with the 142 flip-flops of the tuner_bclk domain and chain 1 with the 67 of the
spi_sclk domain. Each of them then passes into the clk tree through a lockup latch
(``scan_lockup_0_0`` and ``scan_lockup_1_1``), which takes no shift edge. ``scan_chains.txt`` lists
every cell of each chain from scan_in to scan_out with its functional clock. The script checks every
connection of the list against the final layout's nets, through the buffers and inverter pairs that
repair put on the scan paths.

``scan_pattern.txt`` gives 631 shift edges. scan_in carries the pattern of the scan flush run
(``tests/gates/scan_shift_tb.sv``, an xorshift from 0x9e3779b9), and scan_out is compared for the
first 64 words of each chain. A bit applied before edge k appears at scan_out after edge
k + L - 1 for a chain of length L. The flush run on the final netlist of the release run
(``make scan-shift``) checked 256 words of every chain with no bit wrong. The 64-word pattern of
this file was not simulated on its own.

Memory test
-----------

The memory test runs March C- over all 14 macros at once (``memory_test.txt``) with test_mode and
scan_en low and clk at 104.19 MHz:

1. Release rst_n and wait about 600 clk cycles for the initialization.
2. Raise bist_en. bist_done and bist_fail go low within 8 cycles.
3. bist_done rises 10,253 clk cycles after bist_en, or one later where bist_en meets a clk edge.
   bist_done and bist_fail then hold.
4. Read STATUS (0x10) and BIST_MAP (0x11) over SPI, then lower bist_en. The chip then initializes
   as after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal or register
     - Expected
   * - bist_done
     - 1
   * - bist_fail
     - 0
   * - STATUS bits 3:2
     - 01 (bist_fail 0, bist_done 1)
   * - BIST_MAP
     - 0x0000; bit n set names a failing macro, in the order that the Huangshan-IBOC interface specification gives (Registers)

The run length is 8 cycles to start, 10 operations on each of 1,024 words and 5 cycles to end. In
sign-off's gate-level simulation of the final netlist of the release run, the testbench's mbist run
saw bist_done 98,399 ns after it raised bist_en (10,252 clk periods), with bist_fail low.

Spare cells
-----------

``spare_cells.csv`` lists 704 spare cells in 64 clusters of 11: one each of sg13g2_nand2_2,
sg13g2_nor2_2, sg13g2_inv_4, sg13g2_buf_4, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1,
sg13g2_and2_1 and sg13g2_xor2_1, and two sg13g2_sdfrbpq_1. Their data inputs are tied low by
``spare_N_tie_M`` cells. A flip-flop hangs on a leaf of the free clk tree, in front of the clock
gates, where such a leaf has a free pin within 30 um (``spare_clock_reach``), and otherwise on the
nearest leaf behind a gate. The column ``clock`` names that gate's instance, or ``free tree``,
because a spare behind a gate is clocked only while the gate is open. An ECO disconnects an input
from its tie net before it uses it.

Earlier releases
----------------

``handoff/`` holds the small views of release 2.3 and ``handoff/iboc_single/`` those of the
derivative's release 1.1. ``handoff/release_1_1/`` and ``handoff/release_2_2/`` keep the small views of
release 1.1 and release 2.2 of ``iboc_chip``, two changes in metal only on earlier layouts, as their
commits wrote them. In each, ``spare_cells.csv`` has a column ``use`` that marks the spare cells that
the edit took, and ``changed_masks.txt`` lists each GDS layer that differs from the layout that the edit
started from.

Single-tuner derivative
-----------------------

The single-tuner derivative ``iboc_single`` is handed over as a flat chip of its own, with its pad
ring, seal ring and fill, on a die of 2,480 x 2,480 um. Its views are written by
``make handoff TOP=iboc_single BUILD=BUILD`` with the scripts, corners and modes of ``iboc_chip``, and
in the release by ``make single`` into ``build/single/handoff``. The small ones stand in
``handoff/iboc_single/`` (``make handoff-files TOP=iboc_single BUILD=build/single``), and in the
derivative's release run (``make single`` on a clean checkout of commit ab0ed45, run s11), whose
figures this section gives, sign-off found all eight equal to a fresh build. ``manifest.tsv`` there gives
the size and SHA-256 of every view, the GDS and the final DEF among them, so that a later change in
metal only can check its base. The GDS is written without dates in its library and cell headers, so
two builds of one layout give the same checksum for the GDS as for the DEF.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``iboc_single.gds``
     - Final GDS with seal ring, metal and active fill
   * - ``iboc_single.def``
     - Final placed and routed DEF
   * - ``iboc_single.v``, ``iboc_single_power.v``
     - Final netlist without and with the supply pins
   * - ``iboc_single.lef``
     - Abstract of the die: 2,480 x 2,480 um, signal pins on Metal5 and supply pins on TopMetal2 at the bond pads, every layer in use blocked
   * - ``iboc_single_CORNER.spef``
     - Parasitics at each corner, extracted and scaled as for ``iboc_chip`` (see Parasitics)
   * - ``iboc_single_CORNER.sdf``, ``iboc_single_CORNER.lib``
     - Cell and wire delays and the timing model of each corner, func mode
   * - ``iboc_single_MODE.sdc``
     - Constraints of func, shift and mbist, written after ``constraints/iboc_single.sdc`` (tuner A's ports, then
       the shared ``constraints/iboc.sdc``) is read with ``TIMING_MODE`` set and the clock tree built
   * - ``pad_list.csv``
     - Pads in bonding order with bond pad centre, instance, cell, net and direction
   * - ``scan_chains.txt``, ``scan_pattern.txt``
     - Scan chain definition with the shift settings, and a short shift pattern with its expected output
   * - ``spare_cells.csv``
     - Spare cells with instance, cell, cluster, placement origin, orientation and the clock of each flip-flop
   * - ``memory_test.txt``
     - Memory test procedure and expected result

The worst slack of the derivative's views in func mode, read in the sessions that wrote them
(``build/single/handoff/work/timing_*.txt``), against the whole sign-off run of the same release run:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Sign-off (ns)
   * - slow_1p08V_125C
     - 0.781
     - 0.333
     - setup 0.850, hold 0.331
   * - typ_1p20V_25C
     - 2.247
     - 0.190
     - setup 2.146, hold 0.191
   * - fast_1p32V_m40C
     - 2.560
     - 0.108
     - setup 2.559, hold 0.109

As for ``iboc_chip``, the views' setup lies below sign-off's at slow (here by 0.069 ns) and above it at
typical (by 0.101 ns). The other figures agree within 2 ps.

Pads
~~~~

``pad_list.csv`` numbers the 66 pads counter-clockwise from the north end of the west side: bonds 1
to 10 on the west side, 11 to 28 south, 29 to 51 east and 52 to 66 north. These ranges are not those
of ``iboc_chip``, so a bond number names another pad on each chip (bond 29 is sb_data[0] on the
derivative's east side and scan_out[5] on ``iboc_chip``'s south side). The list has 18 inputs,
28 outputs, 12 core supply pads and 8 pad supply pads, and gives the pads, positions and cells of
``doc/pad_list_iboc_single.csv``, which is written from the floorplan. ``runs/bonding_iboc_single.png``
is the bonding diagram drawn from the list. Every core supply pad must be bonded.

Scan
~~~~

The tester holds the pins of ``iboc_chip`` during shift. There are six chains from ``scan_in[n]``
to ``scan_out[n]``: chain 0 of 463 flip-flops and chains 1 to 5 of 462, 2,773 in all. Chain 0
starts with the 72 flip-flops of the tuner_bclk domain and chain 1 with the 67 of the spi_sclk domain,
and each passes into the clk tree through a lockup latch (``scan_lockup_0_0`` and
``scan_lockup_1_1``). ``scan_pattern.txt`` gives 526 shift edges, which bring the first 64 words of the flush run's
pattern out of the longest chain. The flush run on the final netlist of the release run
(``make scan-shift``) checked 256 words of every chain with no bit wrong. The 64-word pattern of this
file was not simulated on its own.

Memory test
~~~~~~~~~~~

``memory_test.txt`` runs March C- over the nine macros at once with the procedure of ``iboc_chip``.
bist_done rises 10,253 clk cycles after bist_en (8 to start, 10 operations on each of 1,024 words and
5 to end), or one later where bist_en meets a clk edge, since the 1,024-word capture banks set the
length. The testbench's mbist run measured 98,401 ns from bist_en to bist_done, 10,252.1 clk periods
(sign-off's bench_bist_start_ns and bench_bist_end_ns in the release run), with bist_fail
low on the RTL and on both netlists. The expected result is bist_done 1, bist_fail 0, STATUS bits 3:2
01 and BIST_MAP 0x0000. BIST_MAP keeps the bit positions of ``iboc_chip``: bits 0 and 1 (cap_a0,
cap_a1), 4 to 7 (xf0 to xf3), 8 (twiddle), 9 and 10 (state_a_lo, state_a_up) name the nine macros,
and bits 2, 3, 11, 12 and 13, whose macros the derivative lacks, always read 0.

Spare cells
~~~~~~~~~~~

``spare_cells.csv`` lists 539 spare cells in 49 clusters of 11, with the mix of ``iboc_chip``: one each
of sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_inv_4, sg13g2_buf_4, sg13g2_a21oi_1, sg13g2_o21ai_1,
sg13g2_mux2_1, sg13g2_and2_1 and sg13g2_xor2_1, and two sg13g2_sdfrbpq_1. Their data inputs are tied low by
``spare_N_tie_M`` cells, and the flip-flops hang on the clk tree by the same rule: 1 of the 98 on the free tree
and 97 behind 15 clock gates, whose instances the column ``clock`` names.

IR, spare-cell and decap figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own layout checks (``make backend-checks`` on the final layout of the release run) and
its sign-off give:

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Figure
     - ``iboc_single``
     - Target
   * - Spare cells
     - 539 of 40,716 instances (1.32%): 441 gates, 98 scan flip-flops
     - at least 1%
   * - Farthest core cell from a spare cell
     - 149.6 um
     - at most 200 um
   * - Decap
     - 2,427 cells, 26,944 um2, 4.80% of 560,835 um2 of standard cells
     - at least 4%
   * - Static drop at 1.25 times the load, own script, VDD; VSS
     - receive (34.0 mW): 0.39%; 0.24%. Memory test (39.9 mW): 0.39%; 0.18%
     - 2% per rail
   * - Static drop at the workload's own power, sign-off, VDD; VSS
     - memory test (39.81 mW): 0.306%; 0.232%. Receive (34.32 mW): 0.310%; 0.256%
     - 1.6% per rail

``runs/ir_mbist_iboc_single.png`` shows the memory test's drop as sign-off solved it.

Pictures
--------

``make handoff-pictures`` draws these from the finished layout with KLayout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Picture
     - Contents
   * - ``runs/ir_mbist.png``
     - Static drop of VDD and rise of VSS during the memory test, the heavier load, as sign-off's ir
       check solved it at the workload's own power (64.8 mW): worst 4.37 mV (0.364%) on VDD and
       3.93 mV on VSS. Each 20 um tile shows its worst point.
   * - ``runs/clock_trees.png``
     - The three clock trees, each net drawn from its driver to its loads, and the 24 clock gates,
       each framed with the registers that it drives.
   * - ``runs/congestion.png``
     - The gcells over capacity in the route stage's two global routes: 5 edges over by 5 tracks in
       the first and 8 over by 9 in the second, which detailed routing cleared.
   * - ``runs/bonding.png``
     - Bond pads in bonding order with number and net, coloured by direction.

``runs/routed.png`` is the routed chip.
