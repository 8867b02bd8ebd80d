Integration notes
=================

Huangshan-IBOC is delivered as one flat chip, ``iboc_chip``, with its pad ring, seal ring and fill. These notes are for the board and system designers who connect it to two tuners and a host processor.

Supplies and pads
-----------------

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the I/O cells from IOVDD at 3.3 V. Six core VDD, six core VSS and eight I/O supply pads feed the chip, placed as given in the Huangshan-IBOC specification (Floorplan). The core grid is fed only from the core supply pads, so every one of them must be bonded. The pad list in bonding order is generated from the floorplan script and is part of the hand-off.

Outputs are 16 mA pads rated for the 5 pF board load. Inputs are plain CMOS input pads without pull resistors, so unused inputs must be tied on the board: test_mode, scan_en and bist_en low in normal operation, scan_in to ground.

Clocks
------

``clk`` must be 104.19 MHz, 140 times the tuner sample rate, and should be derived from the same reference as the tuners, because the symbol timing follows the sample count. The chip tolerates any phase between clk, tuner_bclk and spi_sclk. ``tuner_bclk`` is shared by both tuners and must be forwarded with their data. ``sb_clk`` is a forwarded clock at clk / 4, and the host samples sb_data, sb_valid and sb_sym_start on its rising edge.

Start-up
--------

1. Hold rst_n low for at least four periods of clk and of tuner_bclk after the supplies and clocks are stable.
2. Release rst_n. The chip fills its twiddle table and initializes its state in about 530 clk cycles (STATUS.busy) and starts counting sample pairs at once.
3. Program the registers that differ from their reset values (MODE, WINDOW, ERASE, SMOOTH, SPILL_RANGE, SPILL_GAIN, SOFT_GAIN). A value written at any time takes effect at the next symbol boundary.
4. Once the host has found the reference block's sync, write BLOCK_PHASE so that the sync positions of the chip match the transmitted ones. Until then the estimator still acquires, but its absolute sign is not resolved.

Operation
---------

Every symbol produces 72 P soft-bit words on the soft-bit port about 25,000 clk cycles after its last sample, where P is the number of partitions per sideband. The host's deinterleaver counts symbols by sb_sym_start. A window move costs one symbol, which is still sent, as zeros, so the count stays aligned. STATUS.timing_lost reports that the symbol timing was restarted (after a reset of either side, a broken sample pair or BIST) and the host must re-acquire block sync.

Memory BIST
-----------

Raising bist_en stops reception and runs a March C- test over all 14 macros in about 10,250 clk cycles. bist_done and bist_fail then hold the result, and BIST_MAP names any failing macro. Lowering bist_en restarts reception with a fresh initialization. The BIST run is the heaviest load on the supplies, and the grid is sized for it.

Scan
----

With test_mode high, all flip-flops are clocked by clk, and six chains shift from scan_in to scan_out at up to 20 MHz while scan_en is high. The chains differ in length by one flip-flop at most. In test mode every internal reset is taken from rst_n, which the tester holds high while shifting. spi_cs_n must be held low during scan, because it resets the SPI frame flip-flops asynchronously.
