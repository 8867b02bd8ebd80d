Integration notes
=================

Huangshan-IBOC is delivered as one flat chip, ``iboc_chip``, with its pad ring, seal ring and fill, on a die of 2,783 x 2,783 um. It takes complex baseband from two tuners on one station, is controlled by a host over SPI, and sends weighted soft bits to the host on a 16-bit port with a forwarded clock. These notes give what the board and the tester must provide. The ports, registers and frame formats are defined in the Huangshan-IBOC interface specification, and the pad ring in the Huangshan-IBOC specification (Pads).

Supplies and pads
-----------------

The core runs from VDD at 1.2 V (1.08 to 1.32 V) and the I/O cells from IOVDD at 3.3 V (3.0 to 3.6 V). These are the ranges of the corners at which the chip is timed. The ring has 69 pads and four corner cells. The core grid is fed only from the six VDD and six VSS pads, so every one of them must be bonded. The I/O supply is carried around the ring by the I/O cells and fillers, and the west side has no I/O supply pad of its own.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Total
   * - West
     - 9
     - 2
     - 2
     - 0
     - 0
     - 13
   * - North
     - 9
     - 2
     - 2
     - 1
     - 1
     - 15
   * - East
     - 19
     - 1
     - 1
     - 2
     - 2
     - 25
   * - South
     - 12
     - 1
     - 1
     - 1
     - 1
     - 16
   * - All
     - 49
     - 6
     - 6
     - 4
     - 4
     - 69

The east side carries the two extra I/O supply pairs because its 19 outputs switch together. Bond pads are 70 x 70 um. The pad list, which is written from the placed pad ring and delivered with the GDS, gives every pad in bonding order with its cell and position.

Inputs are ``sg13g2_IOPadIn`` cells without pull resistors, so no input may be left open. Outputs are ``sg13g2_IOPadOut16mA`` cells, timed into a 5 pF load on every output. That load is above the pad cell's own capacitance limit and inside its delay tables.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - clk
     - board oscillator, west pad
     - 104.19 MHz (9.598 ns), at most 20 MHz in scan shift
     - core, memories, register file, soft-bit port
   * - tuner_bclk
     - the tuners, west pad
     - 11.91 MHz (83.96 ns)
     - serial tuner ports, one clock for both tuners
   * - spi_sclk
     - the host, north pad
     - 20 MHz at most, mode 0, low between frames
     - SPI shift register and bit counter
   * - sb_clk
     - clk divided by 4, east pad
     - 26.05 MHz (38.392 ns), two clk periods high and two low
     - forwarded with the soft-bit port

The four clocks are asynchronous to each other, so clk need not be locked to the tuners. The symbol schedule is counted in samples, and the chip is timed with clk at 104.19 MHz at most. tuner_bclk must be routed with the tuners' I, Q and word select lines, which are timed against it. spi_sclk must not run while spi_cs_n is high.

Power-up and reset
------------------

1. Hold rst_n low while the supplies ramp, with test_mode, scan_en and bist_en low and spi_cs_n high. Every output is low while rst_n is low.
2. Start clk and tuner_bclk. Keep rst_n low for at least four periods of each after the supplies and both clocks are stable.
3. Release rst_n. It is asynchronous and is released inside the chip through a reset synchronizer in clk and in tuner_bclk, so its edge needs no timing against either clock. sb_clk starts to run.
4. The chip fills its twiddle table and initializes its state in about 530 clk cycles, with STATUS.busy set, and takes the first complete sample pair as position 0. The SPI port accepts a frame from the first clk cycle after the release.
5. Write the registers that differ from their reset values (MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN). A value takes effect at the next symbol boundary.
6. Once the host has found the reference block's sync, write BLOCK_PHASE. Until then the channel estimator acquires, but the absolute sign of its estimate is not resolved.

Each symbol then gives 72 P soft-bit words on the port about 25,000 clk cycles after its last sample, where P is the number of partitions per sideband. STATUS.timing_lost tells the host that the symbol timing was restarted (after a reset of either side, a broken sample pair or a memory test), and the host must then find block sync again.

STATUS bit 5, clipped (sticky, write 1 to clear), came with release 1.1 and is part of the sources of releases 2.0 and 2.1, so a host that raises SOFT_GAIN can see that it has started to cost the decoder dynamic range. In releases 1.1 to 2.1 it is set only when a branch A soft bit that the chip stores was limited to the METRIC_WIDTH range, so every word that the host receives, a branch sum, can sit at the rail with the bit clear. Release 2.2 also sets it when branch B's soft bit of a subcarrier that branch B did not erase, or the branch sum written to the transform bank for the host, was limited; a sum already written stays counted when a core reset or memory test then discards the symbol. The bit is set one cycle after clip_event, which takes a limit of branch A in the cycle after its buffer write and a limit of branch B or of the sum in the cycle after branch B's soft bit leaves the weighting (Specification, Limit flag, of release 2.2). Release 1.0 reads the bit as 0. Release 2.2 is release 2.1 with five masks changed (Metal1, Via1, Metal2, Via2 and Metal3). The ports and pads of all releases are the same.

Board timing
------------

Every port is timed against the edge of its clock at the chip's pins, as the board sees it. The chip's own clock insertion delay is therefore inside the figures below. The budgets are those of the Huangshan-IBOC interface specification. The measured figures come from the port timing run: ``python3 scripts/timing_ports.py`` on the final layout of the release 2.1 run (``make signoff`` at commit 9e59dc3), on sign-off's views, with that run's three sign-off parasitics files, at the slow, typical and fast corners, with the release constraints. Release 1.0's figures, from the same script on its layout and sign-off parasitics, stand beside them; release 2.0's were not measured. Each figure is the worst over the corners, at the pins, and includes the clock uncertainty (3% of the period in setup, 50 ps in hold) and the 5% derate. An input needs the data at its pin the given time before the sampling edge and held the given time after it. A negative hold means that no hold is needed.

.. list-table:: Functional mode
   :header-rows: 1

   * - Port
     - Reference
     - Budget for the board
     - Chip, release 2.1
     - Chip, release 1.0
   * - tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i, tuner_b_q
     - rising edge of tuner_bclk
     - valid 37.78 ns (45%) after one rising edge, held until the next
     - setup 4.90 ns, hold -0.11 ns
     - setup 6.15 ns, hold -0.37 ns
   * - spi_mosi
     - rising edge of spi_sclk
     - valid 20 ns (40%) after the launching edge, rising or falling, held until the sampling edge
     - setup 3.46 ns, hold -0.14 ns
     - setup 3.38 ns, hold -0.20 ns
   * - spi_cs_n
     - rising edge of spi_sclk
     - as spi_mosi
     - setup 2.80 ns, hold -0.11 ns
     - setup 3.21 ns, hold -0.29 ns
   * - spi_miso
     - rising edge of spi_sclk
     - valid 30 ns (60%) after the launching edge less 1.5 ns, held at least 2 ns after it
     - valid 7.61 ns after the edge, held 2.45 ns (fast corner)
     - valid 10.33 ns after the edge, held 3.56 ns (fast corner)
   * - sb_data[15:0], sb_valid, sb_sym_start
     - rising edge of sb_clk
     - valid 15.36 ns (40%) plus 1.15 ns before the rising edge
     - valid 19.16 ns before the rising edge, held 17.15 ns after it
     - valid 18.84 ns before the rising edge, held 17.87 ns after it
   * - bist_done, bist_fail
     - none, static
     - valid within one clk period of the register
     - valid 1.36 ns before the next clk edge
     - valid 2.55 ns before the next clk edge

The two SPI hosts of the interface specification differ only in the edge on which they launch. A full-cycle host, which changes spi_mosi and spi_cs_n just after a rising edge, leaves the chip 30 ns at 20 MHz. A standard mode 0 host, which changes them after the falling edge, leaves 5 ns. Release 2.1 needs spi_mosi 3.46 ns and spi_cs_n 2.80 ns before the sampling edge at the slow corner (release 1.0: 3.38 and 3.21 ns), so both hosts are supported at 20 MHz with the full 40% budget, the mode 0 host with 1.5 ns to spare. This rests on the tester's hold in scan shift (see Scan): on the earlier release layout, built when the inputs were held only from the clk edge in shift, 7.55 ns of hold delay stood on spi_mosi and a mode 0 host missed by 4.66 ns.

spi_miso does not change until 2.45 ns after the rising edge of spi_sclk at the pins on release 2.1 (fast corner; 3.56 ns on release 1.0), and the constraints hold at least 2 ns. The host's hold time on spi_miso, with the board's skew between spi_sclk and spi_miso added, must not exceed 2 ns.

The soft-bit outputs change on the falling edge of sb_clk and are sampled on its rising edge. sb_clk leaves through the same pad cell as the data and is timed into the same 5 pF load, so that the data is valid about half a period on either side of the rising edge at the pins. On release 2.1 the host sees 19.16 ns of setup and 17.15 ns of hold before its own setup, hold and the board's skew are taken off.

Scan shift
----------

Six scan chains run from scan_in[5:0] to scan_out[5:0] on the south side. On the layouts of releases 2.0 and 2.1, chains 0 to 2 hold 560 flip-flops and chains 3 to 5 hold 559 (release 1.0: 557 and 556). Every clock gate takes scan_en as its test enable, so shift clocks every flip-flop whatever the gates' functional enables hold. In test mode the tuner and SPI domains are clocked by clk through their test clock muxes, and every generated reset is taken from rst_n, so that all flip-flops shift on clk.

.. list-table::
   :header-rows: 1

   * - Pin
     - Tester setting in shift
   * - test_mode
     - 1, static for the whole test
   * - scan_en
     - 1 while shifting
   * - rst_n
     - 1, held released
   * - bist_en
     - 0
   * - spi_cs_n
     - 0, because it resets the SPI frame flip-flops, which are in the chains, asynchronously
   * - clk
     - at most 20 MHz (50 ns)
   * - spi_sclk, tuner_bclk and the other inputs
     - held constant (0). A tuner or SPI input that changes must not do so until 5 ns (10%) after the rising edge of clk.
   * - scan_in[5:0]
     - changed after the falling edge of clk, valid 5.29 ns before the rising edge and held -0.42 ns after it
   * - scan_out[5:0]
     - strobed before the next rising edge: valid 7.02 ns after a rising edge and held 2.24 ns after it

The bit that is applied before rising edge k appears on scan_out after edge k + L - 1, where L is the chain's length. A flush test shifts a pattern through all six chains and compares scan_out with scan_in delayed by L cycles. On the final netlist of the release layout, 256 pseudo-random bits per chain came out with no error (``make scan-shift``, scan shift run of the release checks). On release 2.1 scan_en is timed in shift with 12.10 ns of setup and -0.19 ns of hold at the pins (port timing run; release 1.0: 12.72 and -1.61 ns): the delay line at the root of its tree meets the hold of every flip-flop and gate inside the chip, and the tester's own hold adds to the margin. In shift the tuner and SPI inputs need at most 1.66 ns of hold (spi_cs_n), within the tester's 5 ns. No capture procedure or pattern set is delivered, and only shifting has been verified.

Memory test
-----------

The memory test runs a March C- test over all 14 SRAM macros at once, at the core clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Tester setting
   * - test_mode, scan_en
     - 0
   * - rst_n
     - 1, after a reset as at power-up
   * - spi_cs_n
     - 1 between frames. The results can be read over SPI after the test, while bist_en is still high.
   * - clk
     - 104.19 MHz
   * - bist_en
     - raised to start the test, held high until the results have been read

bist_en is asynchronous and goes through a two-flop synchronizer in clk, and its rising edge starts the test. bist_done and bist_fail go low when the test starts. The test takes about 10,250 clk cycles (98.4 us at 104.19 MHz). When it ends, bist_done rises and bist_fail and the BIST_MAP register show the result.

.. list-table::
   :header-rows: 1

   * - Result
     - bist_done
     - bist_fail
     - STATUS bits 3:2
     - BIST_MAP
   * - all macros good
     - 1
     - 0
     - 01
     - 0x0000
   * - a macro failed
     - 1
     - 1
     - 11
     - one bit set for each failing macro

The datapath stays stopped while bist_en is high. When bist_en falls, the chip initializes as after a core reset, because the test overwrites every macro, and reception starts again. The results stay until the next test or rst_n. The memory test is the heaviest load on the supplies: sign-off measured 64.3 mW on release 2.1 (release 2.0: 64.2 mW, release 1.0: 70.2 mW), against 36.3 mW for receive over the busy interval of a symbol, and the power grid is judged at that load. Averaged over a whole symbol, receive draws 6.79 mW on release 2.1 (release 2.0: 6.58 mW, release 1.0: 23.89 mW), because the units that idle between symbols have their clocks gated. The supply current therefore rises for about 240 us in every 2.9 ms symbol, from about 5 mW to about 36 mW.

Pad markers of the DRC
----------------------

Sign-off's DRC of the release GDS notes 886 markers of the kit's rule Pad.fR and does not count them. The rule is a recommended one of the kit's pad rules (section 6.9), which its KLayout deck gives as "Min. recommended Metaln exit length is 7.00 um". It takes every metal that touches a bond pad opening (Passiv, dfpad and TopMetal2 together), outside the dfpad area, and flags the part of a 7 um band beyond the dfpad edge that this metal does not cover.

All 886 markers lie in the band from 3 to 7 um beyond the inner edge of a bond pad, inside the I/O cell, one group at each of the 69 pads. Each I/O cell meets its bond pad with a pad connection 3 um long on Metal3 to TopMetal1, and on Metal2 and TopMetal2 over part of the width, and its next metal starts 4 um further in. The count per pad depends only on the I/O cell: 8 markers at ``sg13g2_IOPadIn`` (21 pads), 11 at ``sg13g2_IOPadOut16mA`` (28), 32 at ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` (10), and 9 at ``sg13g2_IOPadVss`` and ``sg13g2_IOPadIOVss`` (10), which is 886.

The markers come from the kit's bond pad against its I/O cell, not from the layout:

* Every shape of the release GDS that overlaps a marker belongs to an I/O cell or its clamp subcells. None belongs to the chip's own routing, pins or fill.
* The bond pads are placed where the flow platform's own pad ring script places them, 5 um along and 70 um out from the I/O cell's origin.
* A test layout that holds only one I/O cell of each of the six kinds with its bond pad, copied from the release GDS at their places, gives 101 Pad.fR markers in the kit's deck (``run_drc.py --table=pad``), exactly the count per cell above, and no other marker of that table.

The markers would go only with a change to the kit's I/O cell or bond pad, which the project does not make.

Open items
----------

Release 2.1 passes sign-off at the release bars (``make signoff`` at commit 7dc2449), and every target of the project's own scripts is met. These remain:

* Two mutants survive sign-off's mutant check: ``state == IDLE`` stuck at 1 in the sequencer's block position, whose bounded proof was undecided after 25 minutes, and, among the control mutants, the twiddle memory's read enable stuck at 1, which is read as equivalent without a proof (Design review, Surviving mutants).
* The mode 0 SPI host is met on the tester hold of 5 ns in scan shift that the constraints take (Scan). A tester that changes the tuner and SPI inputs with the clk edge needs the hold delay on those inputs again.
* The flow and sign-off time with the flow platform's copy of the standard-cell Liberty. The kit's own file gives setup paths up to 0.3 ns more delay at the slow corner; release 2.1 was not timed on it.
* No scan capture procedure or pattern set is delivered; only shifting has been verified.
* The 886 Pad.fR markers of the kit's bond pad against its I/O cell (see above).
