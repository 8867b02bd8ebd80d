Integration notes
=================

Huangshan-IBOC is delivered as a flat chip with its pad ring, seal ring and fill, in two configurations built from one RTL. The two-branch chip ``iboc_chip``, on a die of 2,783 x 2,783 um, takes complex baseband from two tuners on one station, is controlled by a host over SPI, and sends weighted soft bits to the host on a 16-bit port with a forwarded clock. The sections below describe ``iboc_chip``, and the single-tuner derivative ``iboc_single`` is covered in its own section (Single-tuner derivative). These notes give what the board and the tester must provide. The ports, registers and frame formats are defined in the Huangshan-IBOC interface specification, and the pad ring in the Huangshan-IBOC specification (Pads).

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

The four clocks are asynchronous to each other, so clk need not be locked to the tuners. The chip is timed with clk at 104.19 MHz at most. The symbol schedule is counted in clk cycles and sets the least clk: branch B's transform reads the capture banks until about 13,550 cycles after the boundary, and the front end writes the next symbol's first useful sample 113 sample periods after it, so clk must give at least 13,550 / 113 = 119.9, that is 120, cycles a sample, 120 x 744.1875 kHz = 89.3 MHz. The deviation measurement of a pair, 99 cycles, ends within that. At that clk the tuner_bclk edges are 120 / 16 = 7.5 clk cycles apart, and the pairing still tells them apart (Huangshan-IBOC specification, Sample pairing): the samples of one edge arrive at most two cycles apart and those of the next edge at least 5.5 cycles later, on either side of its four-cycle window. The bound is derived from the schedule, and the testbench runs clk at 104.19 MHz only. tuner_bclk must be routed with the tuners' I, Q and word select lines, which are timed against it. spi_sclk must not run while spi_cs_n is high.

Power-up and reset
------------------

1. Hold rst_n low while the supplies ramp, with test_mode, scan_en and bist_en low and spi_cs_n high. Every output is low while rst_n is low.
2. Start clk and tuner_bclk. Keep rst_n low for at least four periods of each after the supplies and both clocks are stable.
3. Release rst_n. It is asynchronous and is released inside the chip through a reset synchronizer in clk and in tuner_bclk, so its edge needs no timing against either clock. sb_clk starts to run.
4. The chip fills its twiddle table and initializes its state in about 530 clk cycles, with STATUS.busy set, and takes the first complete sample pair as position 0. The SPI port accepts a frame from the first clk cycle after the release.
5. Write the registers that differ from their reset values (MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN). A value takes effect with the first symbol whose configuration is latched after the write is applied (Huangshan-IBOC interface specification, Shared resources and ordering).
6. Once the host has found the reference block's sync, write BLOCK_PHASE. Until then the channel estimator acquires, but the absolute sign of its estimate is not resolved.

Each symbol then gives 72 P soft-bit words on the port about 25,000 clk cycles after its last sample, where P is the number of partitions per sideband. STATUS.timing_lost tells the host that the symbol timing was restarted, after a reset of either side, a memory test or a broken sample pair (Huangshan-IBOC specification, Sample pairing), and the host must then find block sync again.

STATUS bit 5, clipped (sticky, write 1 to clear), lets a host that raises SOFT_GAIN see that it has started to cost the decoder dynamic range. It is set when the weighting limits to the METRIC_WIDTH range a branch A soft bit that the chip stores, a soft bit of branch B, or a branch sum written to the transform bank for the host, each for a subcarrier that the limited branch did not erase. A sum already written stays counted when a core reset or memory test then discards the symbol. The bit is set one cycle after clip_event, which takes a limit of branch A in the cycle after its buffer write and a limit of branch B or of the sum in the cycle after branch B's soft bit leaves the weighting (Huangshan-IBOC specification, Limit flag).

Board timing
------------

Every port is timed against the edge of its clock at the chip's pins, as the board sees it. The chip's own clock insertion delay is therefore inside the figures below. The budgets are those of the Huangshan-IBOC interface specification. The measured figures are those of release 2.3 and come from the port timing run of the release run (``make signoff`` on a clean checkout of commit 5b36283, run r23r3): ``python3 scripts/timing_ports.py`` on the final layout, on sign-off's views, with the run's three sign-off parasitics files, at the slow, typical and fast corners, with the release constraints. Each figure is the worst over the corners, at the pins, and includes the clock uncertainty (3% of the period in setup, 50 ps in hold) and the 5% derate. An input needs the data at its pin the given time before the sampling edge and held the given time after it. A negative hold means that no hold is needed.

.. list-table:: Functional mode
   :header-rows: 1

   * - Port
     - Reference
     - Budget for the board
     - Chip
   * - tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i, tuner_b_q
     - rising edge of tuner_bclk
     - valid 37.78 ns (45%) after one rising edge, held until the next
     - setup 5.19 ns, hold -0.15 ns
   * - spi_mosi
     - rising edge of spi_sclk
     - valid 20 ns (40%) after the launching edge, rising or falling, held until the sampling edge
     - setup 3.69 ns, hold -0.24 ns
   * - spi_cs_n
     - rising edge of spi_sclk
     - as spi_mosi
     - setup 2.91 ns, hold -0.24 ns
   * - spi_cs_n through the frame flops' clears
     - rising edge 31 of spi_sclk, and the first rising edge of a frame
     - may rise at once after rising edge 31 (minimum input delay 0), falls as spi_mosi
     - holding flops hold -0.36 ns, release of the frame flops setup 2.88 ns and hold -0.25 ns
   * - spi_miso
     - rising edge of spi_sclk
     - valid 30 ns (60%) after the launching edge less 1.5 ns, held at least 2 ns after it
     - valid 7.47 ns after the edge, held 2.42 ns (fast corner)
   * - sb_data[15:0], sb_valid, sb_sym_start
     - rising edge of sb_clk
     - valid 15.36 ns (40%) plus 1.15 ns before the rising edge
     - valid 19.24 ns before the rising edge, held 17.15 ns after it
   * - bist_done, bist_fail
     - none, static
     - valid within one clk period of the register
     - valid 1.32 ns before the next clk edge

The two SPI hosts of the interface specification differ only in the edge on which they launch. A full-cycle host, which changes spi_mosi and spi_cs_n just after a rising edge, leaves the chip 30 ns at 20 MHz. A standard mode 0 host, which changes them after the falling edge, leaves 5 ns. The chip needs spi_mosi 3.69 ns and spi_cs_n 2.91 ns before the sampling edge at the slow corner, so both hosts are supported at 20 MHz with the full 40% budget, the mode 0 host with 1.3 ns to spare. This rests on the tester's hold in scan shift (Scan shift), which lets the SPI inputs go without hold delay.

spi_cs_n high clears the frame flops (shift register, bit counter and frame state), from which the holding flops take the frame on rising edge 31, and the host may raise it at once after that edge, since the constraints give spi_cs_n a minimum input delay of 0. Sign-off's timing does not follow clear arcs, so the port timing run times these paths with them enabled, in every mode and corner, and the ECO repairs their hold to 0.15 ns with the arcs enabled.

spi_miso does not change until 2.42 ns after the rising edge of spi_sclk at the pins (fast corner), and the constraints hold at least 2 ns. The host's hold time on spi_miso, with the board's skew between spi_sclk and spi_miso added, must not exceed 2 ns.

The soft-bit outputs change on the falling edge of sb_clk and are sampled on its rising edge. sb_clk leaves through the same pad cell as the data and is timed into the same 5 pF load, so that the data is valid about half a period on either side of the rising edge at the pins. The host sees 19.24 ns of setup and 17.15 ns of hold before its own setup, hold and the board's skew are taken off.

Scan shift
----------

Six scan chains run from scan_in[5:0] to scan_out[5:0] on the south side. Each chain holds 568 flip-flops. Every clock gate takes scan_en as its test enable, so shift clocks every flip-flop whatever the gates' functional enables hold. In test mode the tuner and SPI domains are clocked by clk through their test clock muxes, and every generated reset is taken from rst_n, so that all flip-flops shift on clk.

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
     - changed after the falling edge of clk, valid 5.69 ns before the rising edge and held -0.19 ns after it
   * - scan_out[5:0]
     - strobed before the next rising edge: valid 8.19 ns after a rising edge and held 2.70 ns after it

The bit that is applied before rising edge k appears on scan_out after edge k + L - 1, where L is the chain's length. A flush test shifts a pattern through all six chains and compares scan_out with scan_in delayed by L cycles. On the final netlist of release 2.3, 256 pseudo-random bits per chain came out with no error (``make scan-shift`` in the release run). scan_en is timed in shift with 10.99 ns of setup and -0.17 ns of hold at the pins (port timing run). The delay line at the root of its tree meets the hold of every flip-flop and gate inside the chip, and the tester's own hold adds to the margin. In shift the tuner and SPI inputs need at most 1.24 ns of hold (tuner_b_ws), within the tester's 5 ns. No capture procedure or pattern set is delivered, and only shifting has been verified.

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

The datapath stays stopped while bist_en is high. When bist_en falls, the chip initializes as after a core reset, because the test overwrites every macro, and reception starts again. The results stay until the next test or rst_n. The memory test is the heaviest load on the supplies: sign-off measured 64.8 mW, against 36.8 mW for receive over the busy interval of a symbol, and the power grid is judged at that load. Averaged over a whole symbol, receive draws 6.98 mW, because the units that idle between symbols have their clocks gated. The supply current therefore rises for about 240 us in every 2.9 ms symbol, from about 5 mW to about 37 mW.

Pad markers of the DRC
----------------------

Sign-off's DRC of the GDS of release 2.3 notes 886 markers of the kit's rule Pad.fR and does not count them. The rule is a recommended one of the kit's pad rules (section 6.9), which its KLayout deck gives as "Min. recommended Metaln exit length is 7.00 um". It takes every metal that touches a bond pad opening (Passiv, dfpad and TopMetal2 together), outside the dfpad area, and flags the part of a 7 um band beyond the dfpad edge that this metal does not cover.

All 886 markers lie in the band from 3 to 7 um beyond the inner edge of a bond pad, inside the I/O cell, one group at each of the 69 pads. Each I/O cell meets its bond pad with a pad connection 3 um long on Metal3 to TopMetal1, and on Metal2 and TopMetal2 over part of the width, and its next metal starts 4 um further in. The count per pad depends only on the I/O cell: 8 markers at ``sg13g2_IOPadIn`` (21 pads), 11 at ``sg13g2_IOPadOut16mA`` (28), 32 at ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` (10), and 9 at ``sg13g2_IOPadVss`` and ``sg13g2_IOPadIOVss`` (10), which is 886.

The markers come from the kit's bond pad against its I/O cell, not from the layout:

* Every shape of the release GDS that overlaps a marker belongs to an I/O cell or its clamp subcells. None belongs to the chip's own routing, pins or fill.
* The bond pads are placed where the flow platform's own pad ring script places them, 5 um along and 70 um out from the I/O cell's origin.
* A test layout that holds only one I/O cell of each of the six kinds with its bond pad, copied from a release GDS at their places, gives 101 Pad.fR markers in the kit's deck (``run_drc.py --table=pad``), exactly the count per cell above, and no other marker of that table.

The markers would go only with a change to the kit's I/O cell or bond pad, which the project does not make.

Single-tuner derivative
-----------------------

``iboc_single`` is the receiver for radios without antenna diversity. It takes tuner A alone and sends branch A's weighted soft bits on the soft-bit port, in the format, order and rates of ``iboc_chip``. It is delivered as one flat chip with its pad ring, seal ring and fill, on a die of 2,480 x 2,480 um, and has nine SRAM macros. Everything in the sections above also holds for ``iboc_single``, except what is given here. Its ports and registers are defined in the Huangshan-IBOC interface specification (Single-tuner derivative), and its pad ring and frame in the Huangshan-IBOC specification (Single-tuner derivative).

The measured figures below are those of release 1.1 of ``iboc_single``, from its release run (``make single`` on a clean checkout of commit ab0ed45, run s11). It wrote the GDS and the hand-off views and ran a whole sign-off at the release bars in every mode and corner, which ended in SIGNOFF PASS with 32 checks (frozen and levels not applicable), a power and drop run on the receive load, the power over one symbol, the port timing run and the project's own checks on the final layout. Every step passed.

Supplies and pads
~~~~~~~~~~~~~~~~~

The supplies, their ranges, the pad cells and the 5 pF load on every output are those of ``iboc_chip``. The ring has 66 pads and four corner cells. The core grid is fed only from the six VDD and six VSS pads, so every one of them must be bonded. The east side carries only the soft-bit port and the two I/O supply pairs of its 19 outputs, so the core VDD and VSS pads that ``iboc_chip`` has there are placed on the south side. The west side has no I/O supply pad of its own.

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
     - 6
     - 2
     - 2
     - 0
     - 0
     - 10
   * - North
     - 9
     - 2
     - 2
     - 1
     - 1
     - 15
   * - East
     - 19
     - 0
     - 0
     - 2
     - 2
     - 23
   * - South
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18
   * - All
     - 46
     - 6
     - 6
     - 4
     - 4
     - 66

The signal pads are 18 ``sg13g2_IOPadIn`` and 28 ``sg13g2_IOPadOut16mA`` cells.

Bonding order
~~~~~~~~~~~~~

The derivative's pad list, written from its placed pad ring and delivered with its GDS, numbers the 66 pads counter-clockwise from the north end of the west side, as in ``iboc_chip``. Because the west, south and east sides hold other numbers of pads, the ranges per side are not those of ``iboc_chip``, and a bond number names another pad on each chip. Bond 29, for example, is sb_data[0] on the east side of ``iboc_single`` and scan_out[5] on the south side of ``iboc_chip``. The board and the bonding diagram must be drawn from the derivative's own pad list.

.. list-table::
   :header-rows: 1

   * - Side
     - Bonds, ``iboc_single``
     - Bonds, ``iboc_chip``
   * - West
     - 1 to 10
     - 1 to 13
   * - South
     - 11 to 28
     - 14 to 29
   * - East
     - 29 to 51
     - 30 to 54
   * - North
     - 52 to 66
     - 55 to 69

Clocks
~~~~~~

The clocks are those of ``iboc_chip`` in source, frequency and use, except for the least clk. tuner_bclk carries tuner A's bit clock alone and must be routed with tuner A's I, Q and word select lines.

The derivative's schedule (Huangshan-IBOC specification, Single-tuner derivative, Symbol schedule) is bound by the deviation measurement, which takes 49 cycles of each sample and must end before the next one is taken, so 50 cycles a sample, 50 x 744.1875 kHz = 37.2 MHz, would serve, while the capture banks (1,086 / 113 = 9.6 cycles a sample) and the drain before the next transform (16,500 / 2,160 = 7.6) need fewer. The testbench runs the derivative's clk at 104.19 MHz only.

Power-up and reset
~~~~~~~~~~~~~~~~~~

The power-up sequence is that of ``iboc_chip``, with one tuner: after the initialization the chip takes the first complete sample of tuner A as position 0. Each symbol then gives 72 P soft-bit words on the port 12,476 clk cycles after its last sample at P = 14, the widest mode, instead of about 25,000 in ``iboc_chip``, and a symbol of fewer partitions is sent earlier. The latency is counted from the tuner_bclk edge that clocks in the last bit of the symbol's last useful sample to the rising edge of sb_clk at which the host first samples its sb_sym_start high, and was measured by the testbench's workload run on the RTL in sign-off (bench_symbol_cycles), against the bound of 26,000 cycles. STATUS.timing_lost is set after rst_n, after the release of core_reset or tuner_reset and after a memory test. With one tuner there is no broken pair.

Registers
~~~~~~~~~

The register map is that of ``iboc_chip``, and three registers read differently. Host software tells the parts apart by ID. STATUS.clipped is set by the transform-bank write of a branch A word with a limited soft bit (Huangshan-IBOC interface specification, Single-tuner derivative, Limit flag).

.. list-table::
   :header-rows: 1
   :widths: 8 14 39 39

   * - Addr
     - Name
     - ``iboc_single``
     - ``iboc_chip``
   * - 0x00
     - ID
     - 0x1B1C
     - 0x1B0C
   * - 0x11
     - BIST_MAP
     - Bits 0, 1 and 4 to 10, one per macro that failed. Bits 2, 3, 11, 12 and 13 (cap_b0, cap_b1, state_b_lo, state_b_up, softbit_buf) always read 0.
     - Bits 13:0, one per macro that failed
   * - 0x14
     - DEV_B
     - Always 0
     - Peak deviation of branch B in the last latched symbol

Board timing
~~~~~~~~~~~~

The derivative's ports have the budgets of ``iboc_chip``, and its figures come from its own port timing run: ``python3 scripts/timing_ports.py`` on the derivative's final layout, on sign-off's views, with the three sign-off parasitics files of its sign-off run, at the slow, typical and fast corners, with the derivative's constraints. The figures are read as those of Board timing above: the worst over the corners, at the pins, with the clock uncertainty included. Every port passed.

.. list-table:: Functional mode
   :header-rows: 1

   * - Port
     - Reference
     - Budget for the board
     - ``iboc_single``
   * - tuner_a_ws, tuner_a_i, tuner_a_q
     - rising edge of tuner_bclk
     - valid 37.78 ns (45%) after one rising edge, held until the next
     - setup 4.38 ns, hold -0.18 ns
   * - spi_mosi
     - rising edge of spi_sclk
     - valid 20 ns (40%) after the launching edge, rising or falling, held until the sampling edge
     - setup 3.71 ns, hold -0.27 ns
   * - spi_cs_n
     - rising edge of spi_sclk
     - as spi_mosi
     - setup 2.81 ns, hold -0.17 ns
   * - spi_cs_n through the frame flops' clears
     - rising edge 31 of spi_sclk, and the first rising edge of a frame
     - may rise at once after rising edge 31 (minimum input delay 0), falls as spi_mosi
     - holding flops hold -0.17 ns, release of the frame flops setup 2.67 ns and hold -0.18 ns
   * - spi_miso
     - rising edge of spi_sclk
     - valid 30 ns (60%) after the launching edge less 1.5 ns, held at least 2 ns after it
     - valid 7.08 ns after the edge, held 2.32 ns (fast corner)
   * - sb_data[15:0], sb_valid, sb_sym_start
     - rising edge of sb_clk
     - valid 15.36 ns (40%) plus 1.15 ns before the rising edge
     - valid 18.97 ns before the rising edge, held 17.68 ns after it
   * - bist_done, bist_fail
     - none, static
     - valid within one clk period of the register
     - valid 2.11 ns before the next clk edge

``iboc_single`` needs spi_mosi 3.71 ns and spi_cs_n 2.81 ns before the sampling edge at the slow corner. Both SPI hosts are therefore supported at 20 MHz with the full 40% budget, and the mode 0 host, which leaves 5 ns, has 1.29 ns to spare. spi_miso does not change until 2.32 ns after the rising edge of spi_sclk at the pins (fast corner), above the 2 ns that the constraints hold. On the soft-bit port the host sees 18.97 ns of setup and 17.68 ns of hold before its own setup, hold and the board's skew are taken off.

Scan shift
~~~~~~~~~~

The tester settings in shift are those of ``iboc_chip`` (Scan shift). The six chains hold 463, 462, 462, 462, 462 and 462 flip-flops (chains 0 to 5). Chain 0 starts with the 72 flip-flops of the tuner_bclk domain and chain 1 with the 67 of the spi_sclk domain, and each of them then passes into the clk tree through a lockup latch (``scan_lockup_0_0`` and ``scan_lockup_1_1``). On the final netlist of the derivative, 256 pseudo-random bits per chain came out with no error (``make scan-shift``). The shift figures of the port timing run are:

.. list-table::
   :header-rows: 1

   * - Pin
     - ``iboc_single``
   * - scan_in[5:0]
     - valid 4.62 ns before the rising edge of clk, held -0.17 ns after it
   * - scan_out[5:0]
     - valid 8.12 ns after a rising edge of clk, held 2.49 ns after it
   * - scan_en
     - setup 8.38 ns, hold -0.19 ns
   * - tuner and SPI inputs
     - hold at most 0.57 ns (spi_cs_n)

The tuner and SPI inputs are therefore held well within the tester's 5 ns. As for ``iboc_chip``, no capture procedure or pattern set is delivered, and only shifting has been verified.

Memory test
~~~~~~~~~~~

The memory test runs March C- over the nine macros at once, with the pins, settings and sequence of ``iboc_chip`` (Memory test). The 1,024-word capture banks set its length: bist_done rises 10,253 clk cycles after the rising edge of bist_en at its pin (8 cycles to start, 10 operations on each of 1,024 words and 5 to end), or one cycle later where bist_en meets a clk edge, which is 98.4 us at 104.19 MHz. The testbench's mbist run measured 98,401 ns from the rising edge of bist_en to that of bist_done, 10,252.1 clk periods (sign-off's figures bench_bist_start_ns, 3,100,022 ns, and bench_bist_end_ns, 3,198,423 ns), and the run passed on the RTL and on the synthesized and final netlists.

When every macro is good, bist_done is 1, bist_fail 0, STATUS bits 3:2 read 01 and BIST_MAP reads 0x0000. A failing macro sets its bit of BIST_MAP, and the five bits of the absent macros always read 0.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The memory test is the heavier load by power and is sign-off's power workload, as in ``iboc_chip``. Both loads were solved by sign-off's power and ir checks at the typical corner, with the grid fed only at the core supply pads, against the limit of 1.6% at the workload's own power.

.. list-table::
   :header-rows: 1

   * - Load
     - Window of the testbench run
     - Power
     - Static drop, VDD; VSS
     - Run
   * - Memory test
     - mbist run, 3,100,022 to 3,198,423 ns
     - 39.81 mW, 26.75 mW of it in the macros
     - 3.67 mV (0.306%); 2.79 mV (0.232%)
     - whole sign-off run
   * - Receive, busy interval of a symbol
     - workload run, 2,911,651 to 3,031,140 ns
     - 34.32 mW, 14.49 mW of it in the macros
     - 3.71 mV (0.310%); 3.07 mV (0.256%)
     - sign-off power and ir on the receive load
   * - Receive over one symbol
     - workload run, 3,031,117.4 to 5,932,775.0 ns
     - 4.571 mW; 3.814 mW over its idle part
     - not solved
     - ``make power-symbol``

The receive load draws 5.5 mW less than the memory test but gives a VDD drop larger by 0.003 points. The drop is set locally: its worst point lies at (1,125.3, 1,296.2) um, and the memory test's at (1,287.5, 1,742.3) um. Both stay far inside the limit. The project's own script, which scales both loads to 1.25 times, gives 0.39% on VDD for each and 0.24% (receive) and 0.18% (memory test) on VSS, against 2%.

Averaged over one symbol, receive draws 4.571 mW, 34% below the 6.978 mW of ``iboc_chip``. The window follows the one rule of the Huangshan-IBOC specification (Power) for both configurations: one symbol of the testbench's sample clock, 2,160 sample periods (2,901,657.6 ns), that ends at the sb_sym_start of the second symbol that the workload run processes, so it holds the first symbol's soft-bit drain, the idle time and the second symbol's processing. The idle part, up to the second symbol's boundary at 5,813,309 ns, draws 3.814 mW, of which 1.98 mW is in the pads and 1.28 mW in the clock network. The supply current therefore rises for about 120 us in every 2.9 ms symbol, from about 4 mW to about 34 mW.

Pad markers of the DRC
~~~~~~~~~~~~~~~~~~~~~~

The Pad.fR markers of the kit's bond pad against its I/O cell (Pad markers of the DRC) depend only on the I/O cell, so the derivative's 66 pads give 862 of them: 144 at its 18 ``sg13g2_IOPadIn`` cells (8 each), 308 at its 28 ``sg13g2_IOPadOut16mA`` (11 each), 320 at its 10 ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd`` (32 each), and 90 at its 10 ``sg13g2_IOPadVss`` and ``sg13g2_IOPadIOVss`` (9 each). Sign-off's DRC of the derivative's GDS notes 862 markers of the rule inside the I/O cells, where a bond pad meets its cell, and does not count them: 502 on Metal2, 66 each on Metal3, Metal4, Metal5 and TopMetal1, and 96 on TopMetal2. The count from the pad list and the count of the DRC agree, and the markers would go only with a change to the kit's I/O cell or bond pad.

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's mutant check lists the two survivors of ``iboc_chip`` (Open items): ``state == IDLE`` stuck at 1 in the sequencer and the twiddle memory's read enable stuck at 1. The project's own k-induction proofs for one branch (``make proofs``: twiddle_read_single, boundary_idle_single) show that neither changes a port, and each fails on its bad input. Sign-off does not read them.
* As for ``iboc_chip``, the layout was not timed on the kit's own standard-cell Liberty (Open items).
* No scan capture procedure or pattern set is delivered; only shifting has been verified.
* The 862 Pad.fR markers of the kit's bond pad against its I/O cell (see above).

Open items
----------

Release 2.3 is signed off: its whole sign-off at the release bars ended in SIGNOFF PASS with 32 checks (run r23r4, on the layout of run r23r3), and every target of the project's own scripts is met. These remain:

* Two mutants survive sign-off's mutant check: ``state == IDLE`` stuck at 1 in the sequencer's block position and, among the control mutants, the twiddle memory's read enable stuck at 1. The project's own k-induction proofs (``make proofs``: boundary_idle, twiddle_read) show that neither changes a port, and each fails on its bad input (Design review, Surviving mutants). Sign-off does not read them.
* The mode 0 SPI host is met on the tester hold of 5 ns in scan shift that the constraints take (Scan). A tester that changes the tuner and SPI inputs with the clk edge needs the hold delay on those inputs again.
* The flow and sign-off time with the flow platform's copy of the standard-cell Liberty. The kit's own file gives setup paths up to 0.3 ns more delay at the slow corner, and release 2.3 was not timed on it.
* No scan capture procedure or pattern set is delivered; only shifting has been verified.
* The 886 Pad.fR markers of the kit's bond pad against its I/O cell (see above).
