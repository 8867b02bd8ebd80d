first_signoff
=============

The first whole sign-off run, ``signoff run signoff/iboc_chip.toml -D build=build/release``, on
the layout built by ``make gds`` at commit 991416f (the flow of 87bf721 with the constraints of
05d0a14), in func, shift and mbist at the slow, typical and fast corners. The configuration already
named the pad cells' and bond pads' views under ``[platform]``; without them an earlier attempt
stopped at the layout export, since the DEF holds cells whose LEF sign-off did not read.

Report lines
------------

::

  PASS  lock, design, size, bench (17 of 17), placement, equiv, parasitics, corners, coverage,
        grid, exceptions, power, rtl, macros, ir, gatesim (24 of 24), lvs (27 of 27)
  FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch":
                     scan_lockup_0_0, scan_lockup_1_1
  FAIL  crossings    fail pending/reset/rst_n: nothing fails under the pending row
                     iboc_chip:crossings:reset/rst_n: remove the row
  FAIL  antenna      net2313 on Metal4 at u_core.cap_a0.g_1024x32.macro/A_BIST_ADDR[3]
                     (ratio 232.75, at most 200.00)
  FAIL  electrical   slew/func/typ_1p20V_25C: pad_north_12_bist_done/c2p 0.3862 ns (at most 0.2);
                     capacitance/func/slow_1p08V_125C: _54422_/Y 357.6 fF (at most 300)
  FAIL  slack        setup/func/slow_1p08V_125C: -0.26868 ns, u_core.u_fft.stage[68] to
                     u_core.u_fft.carried[12]; hold/shift/slow_1p08V_125C: -0.61561 ns,
                     u_core.u_regs.rd_data[8] to u_core.u_spi_slave.miso_shift[8], 22 endpoints
  FAIL  constrained  crossings/func: clk to tuner_bclk: no bound on the paths to
                     u_core.u_tuner_reset_sync.stage1/SCD (and the other domain pairs)
  FAIL  clocks       slew/func/typ_1p20V_25C: 163.1 ps (at most 150), spare_59_10/CLK; 8 pins
  FAIL  sdc          input_delay/func: spi_cs_n, spi_mosi: [2.324, 22.32] ns against the pin edge
                     (min at most 0, max at least 20), and every other port alike
  FAIL  routing      error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm bist_done;
                     top_layer: 49 nets above Metal5 (each signal port's pin on TopMetal2)

The drc check was stopped after 35 minutes, once the layout that it judged had been replaced. Its
finished parts had found, in the kit's decks: Pad.fR (recommended exit length of pad metal) 886
markers where each bond pad meets its I/O cell; MnFil.a1 (least fill width 1.0 um) 3.2 million
markers on the 0.8 um fill squares of Metal1 to Metal5; MnFil.b (fill spacing) 161; GFil.c 5;
AFil.b 2; density, front-end and well rules none. The main tiled deck had not finished.

Diagnosis and fixes
-------------------

* Port budgets: the limits time ports against the clock's edge at its pin, and the constraints
  counted them from the mean clock arrival at the registers. They now name the clock alone, and
  the SDC propagates the clocks itself once the tree is built (commit df659c1).
* Scan data: a false path to every SCD pin outside shift hid the chain hops between clock domains
  from the crossing bounds. It is gone, and scan_in is held to arrive with the clock edge outside
  shift, so that the hold delay that shift needs on a chain into the tuner or spi domain stays
  within the crossing bound (df659c1).
* Shift-mode hold: the tuner and spi domains run from clk behind the test clock muxes in shift,
  about 1.5 ns after the clk registers, and no stage repaired hold in that mode. The new ECO stage
  times all three modes at three corners on the extracted wires and repairs them together
  (c8d6f27).
* Setup: the worst path (a transform bank read through the bank select into the butterfly sum)
  missed by 0.27 ns at sign-off and by 0.16 ns in the flow, whose extraction has no 12% capacitance
  margin at the slow corner; the ECO aims 0.2 ns past zero.
* Antenna: the layout tool's antenna check does not count the Metal2 wire at the memory pin that
  OpenROAD's checker counts; the flow now runs OpenROAD's checker on the routed DEF, and the ECO
  puts a diode beside each pin that it lists.
* Router check and top layer: each signal terminal had two pins on TopMetal2; there is now one, on
  the bond pad's Metal5 plate.
* Clock slew at spare flip-flops: leaves that reach a spare more than 30 um away get a stronger
  buffer.
* Latches: the lockup latches are listed under [[allow]]; the obsolete pending row is removed.
* Fill: squares of at least 1.2 um.

Figures before and after
------------------------

========================================  ==========================  =========================
figure                                    this run                    run r2 (see eco_stage)
========================================  ==========================  =========================
setup, func, slow (ns)                    -0.269                      met (slack passes)
hold, shift, slow (ns)                    -0.616                      met
checks failing                            structure, crossings,       electrical (pad slew and
                                          antenna, electrical, slack, load), drc and record:
                                          constrained, clocks, sdc,   see eco_stage
                                          routing
========================================  ==========================  =========================
