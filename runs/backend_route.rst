backend_route
=============

The frozen netlist through the clock tree, decap and spare cells, routing and finish, with the
stages' own scripts and settings. Repair ran at the slow and fast corners with 5% derates, a hold
margin of 0.1 ns after the tree and 0.15 ns on the global routes. The constraints take the tuner
inputs against the rising edge of tuner_bclk and leave the scan data pins out of timing outside
shift.

=================================  ==========  ============  ======================  ==================
figure                             clock tree  global route  global route, repaired  routed, extracted
=================================  ==========  ============  ======================  ==================
register paths, setup, slow (ns)   +0.650      -0.170        +0.540                  +0.360
register paths, hold, fast (ns)    +0.100      -0.120        -0.040                  +0.030
all paths, setup, slow (ns)        +0.349      -0.170        +0.450                  -3.924
all paths, TNS, slow (ns)          0.0         -0.170        0.0                     -174.0
all paths, hold, both corners (ns) +0.099      -0.364        -0.039                  +0.030
=================================  ==========  ============  ======================  ==================

Global routing with adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 left 10 gcell
edges over the adjusted capacity by 10 tracks before repair and 9 edges by 9 tracks after it,
all with free tracks, so no edge is over its real capacity. Detailed routing went from 18,331
violations to two in its first pass and ended with none, and with no antenna violation after the
diodes of the global route. The filled layout also has no violation. The 704 spare cells sit in
64 clusters, and decap takes 5.00% of the cell area.

Two earlier passes on the same netlist differed only in the constraints. With the tuner inputs
timed against the falling edge, register paths ended at -0.050 ns setup and +0.040 ns hold, and
the tuner inputs missed by 6 ns. That pass also tied the spare flip-flops' clocks low, which the
timer reports as 128 unclocked registers, so spare flip-flops now hang on leaves of the clk tree.

Port paths
----------

Once extracted, each of the 49 signal pad nets carries 1.62 pF, the same on every one. These
nets hold only the pad's pin, the bond pad and the port shapes, and the bond pad's view has a
70 um plate on every layer from Metal2 to TopMetal2, each of which seems to be counted to the
substrate. A Metal2 plate of that size alone is nearer 0.2 pF. The board's driving cell
(sg13g2_buf_4) then takes about 1.8 ns into every input pad and the pad about 2.3 ns more::

  spi_mosi to u_core.u_spi_slave.rd_addr[0]/D                -3.80 (spi_sclk)
  spi_cs_n to u_core.u_spi_slave.bit_count[0]/RESET_B        -3.92 (asynchronous)

Before extraction these nets had no wire and all port paths met. The spi paths are the only
ones left that miss: in mode 0 the inputs change after the falling edge of spi_sclk and are
sampled on the next rising one, which leaves 5 ns after the 40% input delay, less 1.5 ns of
uncertainty, and the two delays into and through the pad take 4.1 ns of that. Whether sign-off's extraction gives the bond pads the same
capacitance is not known yet.

GDS
---

The kit's DRC deck without its extra rules (run_drc.py --disable_extra_rules, density apart) ran
on the GDS of this layout with an earlier fill. Every table was clean but two:

* Pad.fR (recommended exit length of pad metal): 69 markers on each of Metal3 to TopMetal1, 99 on
  TopMetal2 and 511 on Metal2, where the kit's bond pad meets its I/O cell.
* metal1_pin_Offgrid: 7,424 markers, all on pin shapes inside the memories' own layout (for
  example cell RM_IHPSG13_1P_BLDRV at x = 1,444.649 um, on a 1 nm grid).

The angle table had not finished. The fill of that GDS has been replaced since (see metal_fill).

Not checked
-----------

Sign-off's timing, DRC and LVS were not run on this layout, and the kit's LVS was not run. The
memory read paths and hold into the memories rest on the kit's Liberty views of the macros.
