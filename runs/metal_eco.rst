metal_eco
=========

Build ``build/metal_eco``: ``make metal-eco BUILD=build/release ECO_BUILD=build/metal_eco`` at
commit 7754818 (flow of 43eca51), on the release layout of commit 9ca7c7f, with 4 threads. The run
took the constraints of commit 5546020, with which the release was signed off, by
``SDC_FILE=build/metal_eco_sdc/iboc_chip.sdc`` (``git show 5546020:constraints/iboc_chip.sdc``).
Commits bcc5931 and 8d98613 have since changed the SPI and shift-mode input constraints; the ECO
layout's timing with them is given under Results.

Change
------

STATUS bit 1 now reads idle (1 when neither initialization nor processing is in progress) where it
read busy. ``eco/status_idle.patch`` inverts the bit in the read multiplexer of ``spi_regs``, turns
the testbench's two checks of the bit (during processing and after the drain, both in the workload
run) and rewrites the STATUS row of the interface specification. The frozen RTL and flow are not
touched. make takes rtl/, tb/, doc/ and design.json from the committed tree (``git archive``), so
that work in progress in the checkout stays out of the copy, patches it in ``build/metal_eco/src``
and synthesizes it with the flow's own synthesis script. That netlist is the reference for
equivalence and is not placed.

The edit is made by query (``flow/metal_eco_edit.tcl``, with ``eco/status_idle.tcl`` naming the
register, the signal and the spare masters). The stage finds the register behind net
``u_core.u_regs.rd_data[1]``, walks its input cone back to registers, memories and ports (51
cells), and takes the pins of that cone that read ``u_core.u_sequencer.busy`` or a buffered copy of
it: one pin, ``_62958_/B1`` of an a22oi_1. The other loads of busy (its own next state and the scan
input of ``partitions[1]``) keep the true polarity. The free spare inverter with the shortest path
from driver to load is taken, its input leaves its tie net for busy, and its output drives the pin
on a new net, all inside an incremental global route. The three touched nets lose their wires, and
detailed routing routes them with all other wires loaded as they are.

::

  metal eco: input cone of u_core.u_regs.rd_data\[1\]$_DFFE_PN0P_ holds 51 cells
  metal eco: load _62958_/B1 on u_core.u_sequencer.busy
  metal eco: spare spare_37_2 (sg13g2_inv_4) at 1517.76 1757.70 um, 174.4 um of path
  [INFO LPN-0001] detailed_route: wall 1.66 s, cpu 5.37 s, peak 815 MB
  router violations: 0
  antenna violations: 0
  [INFO ANT-0002] Found 0 net violations.          (OpenROAD's checker on the routed DEF)

A second run from an empty folder (``ECO_BUILD=build/metal_eco/rerun ECO_THREADS=1``, current
constraints) gave the same netlist and the same wires on every net.

Touched nets: ``u_core.u_sequencer.busy``, ``spare_37_low_407`` (the tie net, which keeps its
other loads) and the new ``eco_status_idle``. The layout stages took 15 s and the GDS 3 minutes;
the synthesis of the copy 10 s.

Results
-------

Sign-off figures from ``signoff run`` with ``--only design,bench,gatesim,equiv,rtl,structure,
frozen,placement,routing,antenna,corners,parasitics,slack,electrical,clocks,goals -j 4`` on a scratch
copy of ``signoff/iboc_chip_metal_eco.toml`` that names the constraints above; the release figures
are those of its whole sign-off run (``runs/signoff_release.rst``).

===========================================  ==============  ==============
figure                                       release         ECO
===========================================  ==============  ==============
setup, func and mbist, slow (ns)             +0.3092         +0.3092
setup, shift, slow (ns)                      +15.0987        +15.0984
hold, every mode, slow (ns)                  +0.4369         +0.4370
hold, every mode, fast (ns)                  +0.1516         +0.1516
setup, func and mbist, fast (ns)             +2.6181         +2.6181
changed path busy to rd_data[1], setup slow  +7.26           +7.24 (flow)
changed path, hold fast (ns)                 +0.48           +0.47 (flow)
wire length (um)                             3,099,784       3,099,833
vias                                         327,918         327,924
router violations, antenna                   0, pass         0, pass
cells added, removed, resized, moved         (start)         0, 0, 0, 0
nets rerouted                                (start)         3
standard cells at synthesis                  35,552          35,957
===========================================  ==============  ==============

The changed path's slacks come from the flow's extraction (``final/eco_setup.txt`` and
``eco_hold.txt`` against the same report on the release database). Synthesis of the patched copy
gives 405 cells more than the frozen netlist, spread over the design, since it starts afresh; only
equivalence ties it to the layout.

::

  PASS  bench        17 of 17 items passed, 65 s
  PASS  gatesim      24 of 24 items passed, 1015 s
  PASS  equiv        6 of 6 items passed, 34 s
  PASS  rtl          7 of 7 items passed, 366 s
  PASS  slack        63 of 63 items passed, 191 s
  PASS  electrical   28 of 28 items passed, 190 s
  PASS  routing      6 of 6 items passed, 367 s
  PASS  antenna      1 of 1 items passed, 63 s
  PASS  clocks       27 of 27 items passed, 417 s
  FAIL  frozen       7 of 8 items passed, 97 s
          fail logic: 1 changes: u_core.u_regs.rd_data[1] (its logic differs from _62958_.Y on)
  PASS  goals        7 of 7 items passed, 0 s

design, structure, placement, corners and parasitics passed too. The frozen comparison found
exactly the change and nothing else, and base_layers, pins, outline and TopVia1 to TopMetal2 showed
0 changes. The configuration now lists ``u_core.u_regs.rd_data[1]`` under ``frozen.except`` with
its reason, and a second run (``--only frozen,bench,placement,goals``) passed frozen 9 of 9
(``note: logic: frozen.except allows 1 changes``) and goals 7 of 7.

The GDS layers of the ECO were compared with the release GDS (``make metal-eco-masks``, 12
minutes). 13 of 58 layers differ, all of them Metal1 to Metal5 drawings, Via1 to Via4 and the metal
fill of Metal2 to Metal5; Activ, GatPoly, Cont, the wells, TopMetal1, TopMetal2 and their fill are
unchanged, and so is Metal1's fill.

::

  8/0: 0.093 um2 changed        (Metal1)
  30/22: 134.620 um2 changed    (Metal3 fill)
  67/0: 19.330 um2 changed      (Metal5)
  67/22: 219.360 um2 changed    (Metal5 fill)
  13 of 58 layers differ

With the committed configuration and the current constraints (commit 8d98613,
``--only slack,sdc,constrained,electrical -j 1``), sdc, constrained and electrical pass and slack
fails on SPI input paths in func and mbist, none of them through the changed nets:

::

  fail setup/func/slow_1p08V_125C: -4.657 ns (at least 0), spi_mosi to u_core.u_spi_slave.frame_addr[0]$_DFFE_PN0P_/D; 5 of 8152 endpoints miss, by 22.51 ns in all
  fail recovery/func/slow_1p08V_125C: -0.20809 ns (at least 0), spi_cs_n to u_core.u_spi_slave.shift[5]$_DFFE_PN0P_/RESET_B; 4 of 1973 endpoints miss, by 0.8316 ns in all
  fail setup/func/typ_1p20V_25C: -1.5448 ns (at least 0), spi_mosi to u_core.u_spi_slave.frame_addr[0]$_DFFE_PN0P_/D; 5 of 8152 endpoints miss, by 7.288 ns in all

These are the falling-edge launches that the new constraints add. They belong to the release layout
as it stands, which a rebuild from the current constraints has to close before the ECO is made
again on it.

On release 1.0
--------------

The ECO was made again on the layout of release 1.0 (build ``tm2``, whose DEF equals the release
build's) with ``make metal-eco BUILD=build/tm2 ECO_BUILD=build/metal_eco_rel`` and judged with
``make metal-eco-signoff`` on the checks design, bench, equiv, rtl, frozen, routing, antenna,
parasitics, slack, electrical and goals. The edit script chose another spare (``spare_29_2``, an
``sg13g2_inv_4`` 317.7 um of path from the reader ``_61969_/B1``). The first run failed the bench,
because the testbench had gained a check of busy during initialization that the ECO's patch did not
change; the patch now changes it too. The second run passed every check but one goal::

  PASS  frozen       9 of 9 items passed
  PASS  slack        63 of 63 items passed
  FAIL  goals        5 of 7 items passed
          fail nets_rerouted: 4 (at most 3)

The fourth net is ``spare_29_low_323``, the tie net of a neighbouring spare, which the router moved
to make room, although the ECO had not touched it. This is the limit named below: nothing holds
untouched wires in place. The goal stays at three, and this ECO on release 1.0 is therefore not
signed off. The die-area goal reads no figure in this subset, which leaves out the placement check.

Checks seen to fail
-------------------

Each check that judges the ECO was run once on an input where it must fail:

* frozen without the except entry failed on ``u_core.u_regs.rd_data[1]`` alone (above).
* equiv of the unchanged release layout against the patched synthesis failed:
  ``fail registers: 1 of 3341 registers' next states differ from the synthesised netlist:
  u_core.u_regs.rd_data[1]``.
* the patched testbench on the frozen RTL failed its workload run, the only run that reads the bit:
  ``ERROR idle clear during processing: register 0x10 reads 0002, expected 0000 under mask 0002``.
* ``scripts/metal_eco_masks.py`` with Metal5 left out of the layers allowed to change exited 1:
  ``layers that may not change: 67/0 67/22``.

Not run or not checked
----------------------

* power, ir, crossings, sdc, constrained, exceptions, size, macros, grid, coverage, mutants, lock
  and record were not run on the ECO. One inverter adds no measurable load to the grid, and the
  crossings did not change, but neither was checked.
* The changed constraints of commits bcc5931 and 8d98613 fail on the SPI input paths (see Results),
  which the ECO does not touch and the release layout was not built for.
* The project's own scripts (scan flush, four-state run, port skew, IR of both loads, spare and
  decap counts) were not run on the ECO layout. One of the 704 spare cells is now in use.
* The testbench reads the changed bit in the workload run only, twice.

Limits of the method
--------------------

* One kind of edit: a spare gate with one input, put between one signal and the pins that read it
  in one register's input cone. Other changes need their own edit script; no tool derives the edit
  from the RTL change, and the patched synthesis only serves as the reference for equivalence.
* A change must fit the spares that are placed and free: 64 of each gate type, two scan
  flip-flops per cluster, on a 250 um grid. No cell is added, resized, moved or buffered, so a
  change whose new path misses timing has no repair but another choice of spare.
* The spare is chosen by Manhattan distance from the driver and the loads, not by timing or by
  routing room; timing and routing are judged after the fact.
* Every touched net is routed again in full, the signal's other loads included, and the new wire
  may use every layer from Metal1 to Metal5. Here the change took nine masks (Metal1 to Metal5,
  Via1 to Via4). The routing layers are not restricted to fewer masks.
* The router loads all other wires as they are but may push them aside where it needs room. Here it
  moved none (the frozen comparison's nets_rerouted is 3, which a goal holds), and no wire is held
  in place by other means, so a denser change can disturb neighbours.
* Metal fill is drawn afresh by the GDS step, so fill changes on every metal layer that the new
  wires cross (here Metal2 to Metal5).
* The tie net of the spare keeps its tie cell; the edit stops if a tie would be left with no load.
  The spare keeps dont_touch.
* The frozen comparison's logic item can only except the changed register by name, and then
  allows any change in that register's input cone.
* Synthesis of the patched RTL is not incremental: it differs from the frozen netlist over the
  whole design, and is proved equal to the ECO layout register by register, not gate by gate.
* make reads the finished layout of BUILD as files and does not remake it; the release must be
  built with ``make gds`` first. The copy of the sources is taken from git, so the ECO needs the
  repository, and changes that are not committed are left out on purpose.
* ``signoff/iboc_chip_metal_eco.toml`` repeats the implementation part of the chip's own
  configuration (modes, corners, views, port budgets, crossings) and must follow its edits; the
  chip's [[fault]] entries are left out, since they damage the chip's own build.
* Timing was judged with the constraints of the release's sign-off, and only the checks listed
  above were run.

DRC and LVS
-----------

``--only drc,lvs -j 3`` on the ECO GDS, with the kit's decks as the configuration sets them:

::

  PASS  lvs          27 of 27 items passed, 1864 s
  PASS  drc          3 of 3 items passed, 2709 s
          note: not counted: 886 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 886 pad markers are the release's own (``runs/signoff_release.rst``).

On release 2.0's layout
-----------------------

After release 1.1's function was folded into the sources, the ECO's patch was written again against
them (the STATUS row now holds the clipped bit). ``make metal-eco metal-eco-layout BUILD=build/r2d
ECO_BUILD=build/r2d_eco ECO_THREADS=4``, on the layout that release 2.0's clean build repeats, found
the read multiplexer's load of ``u_core.u_sequencer.busy`` in the cone of ``rd_data[1]`` (a cone of 62
cells), took the spare ``spare_45_2`` (``sg13g2_inv_4``, 183.7 um of path) and its tie net
``spare_45_low_495``, and routed the touched nets with 0 router and 0 antenna violations. Its GDS,
netlist and synthesis of the patched copy were written. Its sign-off configuration was not run on
this layout.
