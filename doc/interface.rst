Huangshan-IBOC interface specification
======================================

This document gives everything that is seen at the pins and the SPI registers of Huangshan-IBOC, fully enough to verify the chip from its ports. The function behind the ports is given to bit level in the Huangshan-IBOC specification.

Huangshan-IBOC is built in two configurations from one RTL. The two-branch chip ``iboc_chip`` takes two tuners and sends the branch sums, and the single-tuner derivative ``iboc_single`` takes tuner A alone and sends branch A's soft bits. The sections below describe ``iboc_chip``. Everything in them also holds for ``iboc_single``, except what is given under Single-tuner derivative.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Side
     - Function and timing
   * - clk
     - in
     - west
     - Core clock, 104.19 MHz (9.598 ns). 20 MHz in scan shift.
   * - rst_n
     - in
     - west
     - Chip reset, active low, asynchronous assertion. Hold low for at least four clk and four tuner_bclk periods.
   * - tuner_bclk
     - in
     - west
     - Tuner bit clock, 11.91 MHz (83.96 ns), shared by both tuners.
   * - tuner_a_ws, tuner_b_ws
     - in
     - west
     - Word select of each tuner, high during the first bit of each sample. Input delay up to 45% of the bit period after the rising edge of tuner_bclk.
   * - tuner_a_i, tuner_a_q, tuner_b_i, tuner_b_q
     - in
     - west
     - Serial I and Q data of each tuner, most significant bit first. Same timing as the word select.
   * - spi_sclk
     - in
     - north
     - SPI clock, mode 0, up to 20 MHz.
   * - spi_cs_n
     - in
     - north
     - SPI chip select, active low. Changes after a rising or a falling edge of spi_sclk, valid at most 40% of the period after it, and is sampled on the next rising edge.
   * - spi_mosi
     - in
     - north
     - SPI data in. Changes after a rising or a falling edge of spi_sclk, valid at most 40% of the period after it, and is sampled on the next rising edge.
   * - spi_miso
     - out
     - north
     - SPI data out. Changes after a rising edge of spi_sclk, no sooner than 2 ns after it, and is sampled by the host at the next rising edge. Output delay budget 40% of the spi_sclk period. Low outside the data bits of a read frame.
   * - test_mode
     - in
     - north
     - Low in normal operation. High for scan, static.
   * - scan_en
     - in
     - north
     - Scan enable, timed in shift at 40% of the 50 ns period. Low in normal operation. It is also the test enable of every clock gate, so that shift clocks every flip-flop.
   * - bist_en
     - in
     - north
     - Memory BIST request, asynchronous, synchronized in clk. Hold high and low for at least two clk periods.
   * - bist_done, bist_fail
     - out
     - north
     - Result of the last BIST run, static after the run ends, also in the STATUS register.
   * - sb_clk
     - out
     - east
     - Forwarded soft-bit clock, clk divided by 4 (38.392 ns), high for two clk periods and low for two.
   * - sb_data[15:0], sb_valid, sb_sym_start
     - out
     - east
     - Soft-bit port. Change on the falling edge of sb_clk and are sampled by the host on the rising edge. Output delay budget 40% of the sb_clk period.
   * - scan_in[5:0], scan_out[5:0]
     - in, out
     - south
     - Scan chains, 40% of the 50 ns shift period.

Tuner serial format
-------------------

Each tuner sends one complex sample per 16 cycles of tuner_bclk, which is 744.1875 kS/s. The I and Q lines each carry a 16-bit two's complement value, most significant bit first. The word select is high during bit 15 of a sample and low during bits 14 to 0. All three lines are sampled on the rising edge of tuner_bclk. A sample is complete after bit 0, and the receiver then ignores every bit until the next high word select. A high word select always starts a new sample, so a sample cut short by an early word select is dropped. The two tuners share tuner_bclk but their word selects need not be aligned.

How the two branches' samples are paired and when a pair is broken is given in the Huangshan-IBOC specification (Sample pairing), and the window and the symbol boundary in its Window and position.

SPI
---

The chip is an SPI slave in mode 0 (spi_sclk low when idle, data sampled on its rising edge). A frame is 32 bits, from the falling edge of spi_cs_n to its rising edge, and is counted in rising edges of spi_sclk from 0.

Two kinds of host are supported. A standard mode 0 host changes spi_mosi after the falling edge of spi_sclk and lowers spi_cs_n half a period or more before the first rising edge. A full-cycle host changes both just after a rising edge. Either must have them valid at the chip's pins within 40% of the spi_sclk period after the edge that launches them, and hold them until the rising edge at the pins. The chip samples them on the next rising edge, so the standard host leaves the chip 10% of the period and the full-cycle host 60%. The constraints time both launches.

The chip changes spi_miso after each rising edge, and the host samples it at the next rising edge. spi_miso is valid at the pins within 60% of the period after the launching edge, less the clock uncertainty, and it does not change until at least 2 ns after that edge. A host that needs more than 2 ns of hold on spi_miso, with the board's skew between spi_sclk and spi_miso included, is not supported. The figures that the release layout of ``iboc_chip`` gives are listed in the Integration notes (Board timing), and those of ``iboc_single`` in the Integration notes (Single-tuner derivative, Board timing).

.. list-table::
   :header-rows: 1

   * - Bits
     - spi_mosi
     - spi_miso
   * - 0
     - R/W: 1 read, 0 write
     - 0
   * - 1 to 7
     - register address, most significant bit first
     - 0
   * - 8 to 15
     - ignored (turnaround)
     - 0
   * - 16 to 31
     - write data, most significant bit first; ignored in a read
     - read data, most significant bit first, in a read frame

In a read frame the register is read in the clk domain after bit 7, and data bit 15 appears on spi_miso just after rising edge 15, bit 14 after edge 16 and so on. The eight turnaround bits cover the round trip into clk at any spi_sclk up to 20 MHz. A write takes effect when bit 31 has been clocked in: the complete frame is copied into holding flops on that edge, so the write arrives intact however soon spi_cs_n rises afterwards, and it is applied in clk within four clk cycles. A frame cut short by spi_cs_n rising before bit 31 has no effect (a read cut short after bit 7 has read the register, which has no side effect). spi_sclk must not run while spi_cs_n is high. Two frames must be at least 100 ns apart.

Registers
---------

All registers are 16 bits. Unused bits read as 0 and are ignored when written. Only ``rst_n`` resets the register file. The registers that read differently in ``iboc_single`` are listed under Single-tuner derivative.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x1B0C
     - Chip identifier.
   * - 0x01
     - CTRL
     - R/W
     - 0x0000
     - Bit 0 core_reset: holds the core datapath in reset while 1. Bit 1 tuner_reset: holds the tuner receiver in reset while 1.
   * - 0x02
     - MODE
     - R/W
     - 0x0003
     - Bits 1:0 sideband mode: 0 for 10 partitions per sideband, 1 for 11, 2 for 12, 3 for 14.
   * - 0x03
     - WINDOW
     - R/W
     - 0x0000
     - Bits 10:0 window offset in samples.
   * - 0x04
     - ERASE
     - R/W
     - 0x0040
     - Bits 7:0 erase_ratio, unsigned with four fractional bits (0x40 is 4.0).
   * - 0x05
     - SMOOTH
     - R/W
     - 0x0444
     - Bits 2:0 est_shift, bits 6:4 var_shift, bits 10:8 spill_shift.
   * - 0x06
     - SPILL_RANGE
     - R/W
     - 0x0092
     - Bits 8:0 spill_range in bins (0x92 is 146).
   * - 0x07
     - SPILL_GAIN
     - R/W
     - 0x0010
     - Bits 7:0 spill_gain.
   * - 0x08
     - SOFT_GAIN
     - R/W
     - 0x0008
     - Bits 3:0 soft_gain.
   * - 0x09
     - BLOCK_PHASE
     - R/W
     - 0x0000
     - Bits 4:0 block_phase.
   * - 0x10
     - STATUS
     - R, W1C
     - 0x0000
     - Bit 0 timing_lost (sticky, write 1 to clear): the front end restarted its positions, after rst_n, after the release of core_reset or tuner_reset, after a BIST run, or at a broken pair. Bit 1 busy: set from the latch of a processed symbol's configuration (Shared resources and ordering) until the drain of that symbol starts, during the initialization, and while the estimates are turned or initialized after a window move. It is 0 while a reset or a memory test holds the datapath. Bit 2 bist_done. Bit 3 bist_fail. Bit 4 skipped (sticky, write 1 to clear): a symbol was skipped for a window move. It is set at the latch of the skipped symbol's boundary, which queues its zero symbol. Bit 5 clipped (sticky, write 1 to clear): the weighting limited to the METRIC_WIDTH range a soft bit of branch A written to the soft-bit buffer, a soft bit of branch B, or a branch sum written to the transform bank, each for a subcarrier not erased in the branch whose word was limited. Erased subcarriers and the zero words of a skipped symbol never set it. A limit is registered in clip_event in the cycle after its soft bit leaves the weighting, branch B's and the sum's in the cycles marked by the delayed buffer read sum_step, and sets the flag one cycle later (Huangshan-IBOC specification, Limit flag). A limit in the cycle of the clearing write wins. Only rst_n and the write clear it: core_reset, tuner_reset, a BIST run and a window move keep it.
   * - 0x11
     - BIST_MAP
     - R
     - 0x0000
     - Bits 13:0 one per macro that failed the last BIST run: cap_a0, cap_a1, cap_b0, cap_b1, xf0, xf1, xf2, xf3, twiddle, state_a_lo, state_a_up, state_b_lo, state_b_up, softbit_buf from bit 0.
   * - 0x12
     - SYMBOLS
     - R
     - 0x0000
     - Number of symbols sent on the soft-bit port since the last initialization, modulo 65,536. The initialization after rst_n, a core reset or a memory test restarts the count. A window move that initializes the state words keeps it.
   * - 0x13
     - DEV_A
     - R
     - 0x0000
     - Peak deviation of branch A in the last latched symbol.
   * - 0x14
     - DEV_B
     - R
     - 0x0000
     - Peak deviation of branch B in the last latched symbol.

A read of an unused address returns 0, and a write to it has no effect.

Soft-bit port
-------------

``sb_clk`` runs whenever rst_n is high. Each soft bit of a symbol is sent as one 16-bit word: the METRIC_WIDTH-bit sum of the two branches, sign-extended. ``sb_valid`` is high with every word of a symbol and ``sb_sym_start`` is high with its first word only. Words follow one per sb_clk period without gaps, so a symbol of P partitions takes 72 P periods (1,008 words for P = 14). Between symbols ``sb_valid`` and ``sb_sym_start`` are low and ``sb_data`` is 0. The word order is given in the Huangshan-IBOC specification (Output order). A symbol skipped for a window move is sent as 72 P words of zero, with ``sb_sym_start``, at its boundary, or, if the symbol before it is still being processed or sent, as soon as that symbol has left the port.

The latency from the tuner_bclk edge that completes the last useful sample of the later branch to the rising edge of sb_clk at which the host first samples that symbol's ``sb_sym_start`` high is at most 26,000 clk cycles.

Memory BIST
-----------

A rising edge of ``bist_en`` (after its synchronizer) starts a March C- run over all 14 macros. The datapath is stopped, with its memory enables low from one cycle before the BIST enables of the macros rise until one cycle after they fall. ``bist_done`` and ``bist_fail`` go low when a run starts. When it ends, ``bist_done`` rises, ``bist_fail`` shows whether any macro failed, and BIST_MAP shows which ones. Both stay until the next run or rst_n. The run takes about 10,250 cycles. A run that has started always completes, and if ``bist_en`` falls before its end, the chip initializes when it ends. While ``bist_en`` stays high after the run, the datapath remains stopped. When ``bist_en`` falls, the chip initializes as after a core reset (the twiddle table and the state words are rewritten because the March test overwrites every macro) and resumes reception with the next complete sample pair. A symbol whose processing or drain was cut by the run is lost: the port ends it at the next falling edge of sb_clk.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_n
     - Everything, including the register file, the sb_clk divider and the SPI holding flops. Outputs are low during reset. After release the chip initializes, and the first complete sample pair has position 0.
   * - CTRL.core_reset
     - The core datapath: front end, transform engine, post-processing, sequencer and soft-bit port. The register file and the sb_clk divider keep running. Samples arriving during the reset are ignored, and a sample of one branch that waits for its partner is dropped. A symbol being sent is ended at the next falling edge of sb_clk (sb_valid, sb_sym_start and sb_data go low there, never in between). On release the chip initializes, discards the symbol in flight, sets STATUS.timing_lost, and takes the next complete sample pair as position 0. The sample handshake is reloaded from its synchronizer, so a sample held across the reset is not taken twice.
   * - CTRL.tuner_reset
     - The tuner receiver alone. Its partial samples are dropped, and a sample of one branch that waits for its partner in the front end is dropped too. While it is in reset the core ignores the handshake, and on release the core discards the symbol being captured, sets STATUS.timing_lost and takes the next complete pair as position 0. A symbol whose pair at position 2,159 has stepped before the reset is processed and sent, with the configuration and peak deviation that it would have latched without the reset.
   * - spi_cs_n high
     - The SPI shift register and bit counter. A frame in progress is abandoned with no effect; a completed write is kept.

Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - A register write and the latch of the per-symbol configuration
     - The per-symbol configuration is latched 99 cycles after the boundary, when the deviation measurement of its last pair ends. A write applied before the latch cycle is latched at this boundary, one applied in the latch cycle or later at the next.
   * - Two writes to one register before one latch
     - The last one is latched.
   * - Capture banks: front end writes and transform pass 0 reads
     - Never meet: pass 0 of both branches ends before the first useful sample of the next symbol is written, 113 sample periods (15,820 cycles) after the boundary.
   * - Transform banks: transform, post-processing and drain
     - Never meet: they run in sequence and the drain of a symbol ends about 273,000 cycles before the next transform starts (29,000 cycles after its boundary).
   * - BIST and the function
     - BIST wins: the function stops and restarts with initialization, as described under Memory BIST.
   * - core_reset or tuner_reset during a BIST run
     - The BIST run continues; the datapath initializes when both the reset and bist_en are low.
   * - A write to CTRL.core_reset while a read frame is in progress
     - The register file is not reset, so the read completes normally.

Single-tuner derivative
-----------------------

``iboc_single`` is the receiver for a radio without antenna diversity. It takes tuner A alone, processes branch A and sends branch A's weighted soft bits on the soft-bit port, in the format, order and rates of ``iboc_chip``. It is ``iboc_core`` with the parameter ``BRANCHES`` set to 1 (``iboc_chip`` sets 2), and has nine macros: cap_a0, cap_a1, xf0 to xf3, twiddle, state_a_lo and state_a_up. Clocks, port timing, modes, the SPI frame, the register map and the soft-bit port's protocol are those of ``iboc_chip``.

The figures measured on the derivative's own layout (board timing, power and static drop, scan chains and the memory test's run length) are given in the Integration notes (Single-tuner derivative), and its views with their checksums in the Hand-off views (Single-tuner derivative).

Ports
~~~~~

``iboc_single`` has the ports of ``iboc_chip`` without tuner_b_ws, tuner_b_i and tuner_b_q. Every remaining port keeps its side, function and timing, and tuner_bclk carries tuner A's bit clock alone.

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Side
     - Signal pads
     - Count
   * - West
     - clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q
     - 6
   * - North
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en, bist_en, bist_done, bist_fail
     - 9
   * - East
     - sb_clk, sb_data[15:0], sb_valid, sb_sym_start
     - 19
   * - South
     - scan_in[5:0], scan_out[5:0]
     - 12

That is 46 signal pads. With six core VDD, six core VSS, four IOVDD and four IOVSS pads the ring has 66 pads. The supply pads' sides are given in the Huangshan-IBOC specification (Single-tuner derivative, Pads).

Registers
~~~~~~~~~

The register map, access and reset values are those of ``iboc_chip`` except for the following.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Addr
     - Name
     - In ``iboc_single``
   * - 0x00
     - ID
     - Reads 0x1B1C (``iboc_chip`` reads 0x1B0C).
   * - 0x10
     - STATUS
     - Bit 0 timing_lost is set when the front end restarts its positions, after rst_n, after the release of core_reset or tuner_reset and after a BIST run. There is no broken pair. Bit 5 clipped is set by the transform-bank write of a word of branch A with a limited soft bit (Limit flag below). Bits 1 to 4 and the clearing rules are unchanged.
   * - 0x11
     - BIST_MAP
     - Bits keep their positions. Bits 0 and 1 (cap_a0, cap_a1), 4 to 7 (xf0 to xf3), 8 (twiddle), 9 and 10 (state_a_lo, state_a_up) report the nine macros. Bits 2, 3, 11, 12 and 13 (cap_b0, cap_b1, state_b_lo, state_b_up, softbit_buf) always read 0.
   * - 0x13
     - DEV_A
     - Peak deviation of branch A in the last latched symbol, as in ``iboc_chip``.
   * - 0x14
     - DEV_B
     - Always reads 0.

Front end with one branch
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end takes each complete sample of tuner A as it arrives and never waits for a partner. Every rule of the Huangshan-IBOC specification (Front end) holds with "pair" read as "sample of branch A": positions count A's samples from 0 to 2,159, sample n of the symbol is written at position 112 + n to address n of cap_a0 (n below 1,024) or address n - 1,024 of cap_a1, and the symbol boundary is the cycle in which A's last useful sample, at position 2,159, is written. The deviation is measured between consecutive samples of branch A and its peak is latched into DEV_A at each boundary.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A complete sample of tuner A arrives in normal operation
     - It takes the next position. Positions 0 to 111 are the prefix and are not stored, but their deviation counts in the symbol's peak.
   * - The sample at position 2,159 arrives
     - It is written to cap_a1 at address 1,023, and the cycle of that write is the symbol boundary. The per-symbol configuration, WINDOW and DEV_A are latched 50 cycles later, when the deviation measurement of that sample ends.
   * - rst_n, core_reset or tuner_reset is released, or a BIST run ends
     - Positions restart. STATUS.timing_lost is set, the symbol being captured is discarded, the deviation measurement is cleared and a pending skip is cancelled. A symbol whose last sample has been written completes its boundary in the latch cycle, as in ``iboc_chip``. The first complete sample accepted after the restart has position 0, and WINDOW is latched once more when it is accepted.
   * - A sample completes while the tuner receiver or the core datapath is in reset, or while a BIST run holds the datapath
     - It is ignored. A sample held in the handshake across a core reset is not taken after the release.
   * - A sample arrives during the initialization after a reset or a BIST run
     - It is taken, because no capture write falls in the first 112 positions.
   * - A sample is cut short at the tuner port by an early word select
     - The tuner receiver drops it and the front end sees nothing. Positions count on with the next complete sample, so the window moves one sample later, and no status bit records it.
   * - Samples of tuner A follow one another with no other tuner
     - Each is taken. ``iboc_single`` has no pairing and no broken pair, so the sample order never restarts the positions.
   * - A window move of d samples is latched at a boundary
     - The next symbol is skipped: it has 2,160 + d samples, none is stored, and its boundary sends a symbol of zero words with ``sb_sym_start``. State estimates are turned for \|d\| up to 16 and initialized otherwise.
   * - tuner_reset is set and released while a symbol whose boundary has passed is being processed or sent
     - That symbol is processed and sent in full. Only the symbol being captured is discarded.
   * - tuner_reset or a broken pair between the step of the pair at position 2,159 and the configuration latch
     - The boundary completes in the latch cycle with the configuration, the window move and DEV_A and DEV_B that it would have latched without the restart, and the symbol is processed and sent. A skipped symbol still sends its zero symbol and sets STATUS.skipped. The restart cancels the skip that a move latched at this boundary would start, and the first pair after it begins a symbol of 2,160 pairs.

Soft-bit port
~~~~~~~~~~~~~

Each word sent is a soft bit of branch A, limited to the signed range of ``METRIC_WIDTH`` bits and sign-extended to 16 bits, in place of the branch sum. ``METRIC_WIDTH`` is 12 in both configurations. Post-processing writes the soft bits of each data subcarrier into the transform-bank word that held its bin, I in bits 31 to 16 and Q in bits 15 to 0, and the port drains them as in ``iboc_chip``. Word order, ``sb_valid``, ``sb_sym_start``, the zero symbols of skipped symbols and the end of a symbol cut by a reset are unchanged, and a symbol of P partitions is 72 P words.

Limit flag
~~~~~~~~~~

In ``iboc_single`` STATUS.clipped is set by one event: the write into a transform bank of a word of a data subcarrier that is not erased, in which the I or the Q soft bit was limited. A soft bit is limited when its value before the limit, ``(pr*RM) >>> (15 + e - soft_gain)`` or ``(pi*RM) >>> (15 + e - soft_gain)``, lies outside -2^(METRIC_WIDTH - 1) to 2^(METRIC_WIDTH - 1) - 1 (Huangshan-IBOC specification, Weighting and branch sum).

A data subcarrier's Q soft bit leaves the weighting in an odd cycle and its I soft bit in the even cycle after it. At the end of that even cycle the word's write to the transform bank is issued, and both limit decisions are registered in ``clip_event`` at the same clk edge. The bank stores the word at the next edge, and the flag is set at that same edge. The datapath reset (CTRL.core_reset, a BIST run and rst_n) clears the write and ``clip_event`` alike, so the flag is set for a word exactly when the word reaches the bank. At P = 14 the words are written about 11,370 to 12,420 cycles after the boundary, because the transform starts 25 cycles after it. Counted from the start of post-processing, each is written in the cycle in which ``iboc_chip`` writes the same data step's I soft bit of branch A to softbit_buf. ``iboc_chip`` starts its transform later after its own boundary, because its deviation meter measures both branches.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A word with a limited I or Q soft bit of a subcarrier that is not erased is written
     - The flag is set one cycle after the write is issued.
   * - An erased subcarrier
     - Never sets the flag, because its soft bits are 0 whatever their scaled value.
   * - Reference subcarriers, idle pipeline cycles and the zero words of a skipped symbol
     - Never set the flag.
   * - A core reset or a BIST run cuts post-processing before a limited word's write is issued, also between its Q and its I soft bit
     - The word is not written and the flag is not set for it.
   * - The datapath reset asserts at the clk edge that issues a limited word's write
     - The write and ``clip_event`` are cleared together. The word is not written and the flag is not set for it.
   * - The datapath reset asserts after the edge that issued a limited word's write, however soon
     - The flag is set. The word stays counted although the symbol is discarded and never sent.
   * - A write of STATUS with bit 5 set is applied in the cycle in which ``clip_event`` sets the flag
     - The flag is set. The limit wins over the clear.
   * - SOFT_GAIN is written
     - The new gain applies from the first symbol that latches it (Shared resources and ordering below).
   * - CTRL.core_reset, CTRL.tuner_reset, a BIST run or a window move
     - The flag keeps its value. Only rst_n and a write of STATUS with bit 5 set clear it.

Latency
~~~~~~~

The latency is counted as in ``iboc_chip`` (Soft-bit port), from the tuner_bclk edge that clocks in the last bit of branch A's last useful sample, and has the same bound of 26,000 clk cycles. In ``iboc_single`` one transform and one post-processing run per symbol, and the latency is 12,476 cycles at P = 14, the widest mode, measured by the testbench on the RTL. A symbol of fewer partitions is sent earlier.

Memory BIST
~~~~~~~~~~~

A run tests the nine macros through their BIST ports, with the same March C- sequence, hold and end as in ``iboc_chip``. The 1,024-word capture banks set its length, about 10,250 cycles as in ``iboc_chip``. After ``bist_en`` falls the chip initializes and resumes reception with the next complete sample of tuner A.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect in ``iboc_single``
   * - rst_n
     - Everything, including the register file, the sb_clk divider and the SPI holding flops. Outputs are low during reset. After release the chip initializes, sets STATUS.timing_lost, and the first complete sample of tuner A has position 0.
   * - CTRL.core_reset
     - The core datapath: front end, transform engine, post-processing with ``clip_event``, sequencer and soft-bit port. The register file and the sb_clk divider keep running. Samples completing during the reset are ignored. A symbol being sent is ended at the next falling edge of sb_clk. A word whose write had not been issued is not written and does not set STATUS.clipped. On release the chip initializes, discards the symbol in flight, sets STATUS.timing_lost and takes the next complete sample as position 0. A sample held in the handshake across the reset is not taken.
   * - CTRL.tuner_reset
     - The tuner receiver alone. Its partial sample is dropped. While it is in reset the core ignores the handshake. On release the core discards the symbol being captured, sets STATUS.timing_lost and takes the next complete sample as position 0. A symbol whose boundary has passed is processed and sent.
   * - BIST run
     - As CTRL.core_reset for the datapath, from the start of the hold until ``bist_en`` falls, followed by the initialization.
   * - spi_cs_n high
     - The SPI shift register and bit counter, as in ``iboc_chip``.

Shared resources and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every meeting listed for ``iboc_chip`` under Shared resources and ordering has the same outcome in ``iboc_single``, except for those below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome in ``iboc_single``
   * - Capture banks: front end writes and transform pass 0 reads
     - Never meet: pass 0 reads cap_a0 and cap_a1 within about the first 1,086 cycles after the boundary, and the first useful sample of the next symbol is written 15,820 cycles after it.
   * - Transform banks: transform, post-processing and drain
     - Never meet: they run in sequence, and the drain of a symbol ends about 16,500 cycles after its boundary.
   * - A register write and the latch of the per-symbol configuration
     - The latch is 50 cycles after the boundary, when the deviation measurement of its last sample ends, and the rule of ``iboc_chip`` holds.

The meetings of a limited word's write with a datapath reset and with a clearing write of STATUS are given under Limit flag above, and those of samples with resets under Front end with one branch.
