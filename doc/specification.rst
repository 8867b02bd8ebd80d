Huangshan-IBOC specification
============================

Huangshan-IBOC is an IHP SG13G2 chip that demodulates the digital sidebands of a hybrid HD Radio FM signal received by two tuners tuned to one station. Each branch is transformed by a 2,048-point FFT, equalized against a channel estimate taken from the reference subcarriers, tracked against spillover from the analog FM host, and weighted by its own signal-to-interference-plus-noise ratio. The two branches are then summed into one stream of soft bits for the host's deinterleaver and Viterbi decoder.

The core clock ``clk`` runs at 104.19 MHz (9.598 ns), which is 140 times the tuner sample rate of 744.1875 kS/s. One OFDM symbol is 2,160 samples (a 112-sample cyclic prefix and 2,048 useful samples), so it lasts 302,400 core cycles. The ports, the SPI registers and the behaviour seen at the pins are given in the Interface specification. This document gives the function to bit level, the schedule, the memories, the clocks and resets, the floorplan, the power grid and the test structures.

The design is implemented flat as one level, ``iboc_chip``, which contains the pad ring and the core ``iboc_core``. At about 31,000 cells a hardened partition would add boundary budgets, abstract views and antenna work at its edge and would save no run time.

The same RTL also builds the single-tuner derivative ``iboc_single``, which takes one tuner and sends the soft bits of one branch. It is a second top level, and Single-tuner derivative gives every way in which it differs from ``iboc_chip``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Unit
     - Module
     - Clock
     - Function
   * - Tuner receiver
     - ``tuner_rx``
     - tuner_bclk
     - Deserializes the I, Q and word-select lines of both tuners into 32-bit samples and hands each to the core by a toggle handshake with held data.
   * - Front end
     - ``front_end``, ``deviation_meter``
     - clk
     - Pairs the samples of the two branches, counts them modulo 2,160 from the window offset, writes the 2,048 useful samples of each branch to its capture banks and measures the FM deviation of each branch.
   * - Transform engine
     - ``fft_engine``, ``twiddle_gen``
     - clk
     - Radix-2 decimation-in-frequency FFT, one butterfly per cycle, in place in four transform banks. Fills the twiddle table after every reset and BIST run, and turns the stored channel estimates after a window offset change.
   * - Channel estimator
     - ``channel_est``
     - clk
     - Raw estimates on the reference subcarriers, linear interpolation across each partition and smoothing over symbols.
   * - Host tracker
     - ``host_tracker``
     - clk
     - Per subcarrier, a spillover power estimate driven by the peak deviation and the subcarrier's distance from the host, and a noise variance updated from the decision error.
   * - Weighting pipeline
     - ``weighting``
     - clk
     - Erases subcarriers whose spillover swamps their noise, scales the rest by 1/(variance + spillover), stores the first branch's soft bits and adds the second branch's to them.
   * - Post-processing control
     - ``postproc``
     - clk
     - Orders the subcarriers, owns the state and soft-bit memories during post-processing and initializes the state words.
   * - Soft-bit port
     - ``softbit_port``
     - clk
     - Drains the combined soft bits of a symbol, one 16-bit word per four cycles, with the forwarded quarter-rate clock ``sb_clk``.
   * - Control
     - ``spi_slave``, ``spi_regs``, ``sequencer``
     - spi_sclk, clk
     - SPI mode 0 slave (only the shift register, bit counter and holding flops run on spi_sclk), the register file in clk, and the per-symbol schedule of the memories.
   * - Memory BIST
     - ``mbist``
     - clk
     - March C- test of all 14 macros at once through their BIST ports.

Number formats
--------------

Samples, bins and channel estimates are complex values with a 16-bit two's complement real part (I) and imaginary part (Q). A 32-bit memory word holds I in bits 31 to 16 and Q in bits 15 to 0. Twiddles are 16-bit cosine and sine values in Q1.15.

The following operators are used below. ``x >>> n`` is an arithmetic right shift (rounding towards minus infinity). ``sat16(x)`` limits x to -32,768 to 32,767, ``satu16(x)`` limits x to 0 to 65,535, and ``satm(x)`` limits x to the signed range of ``METRIC_WIDTH`` bits. Products are exact. ``bitrev11(k)`` reverses the 11 bits of k.

The metric path (soft bits and the branch sum) is ``METRIC_WIDTH`` bits wide, accepted from 12 to 16. It is a parameter of ``iboc_chip`` and ``iboc_core`` and is set to 12, the width that brings the cell count nearest the planned size (see Size).

Front end
---------

Sample pairing
~~~~~~~~~~~~~~

Each branch delivers one sample per 140 cycles. A sample of branch A and a sample of branch B form a pair, which is processed in one step. Samples that complete on one tuner_bclk edge arrive together. Each branch's handshake passes a synchronizer of its own, so two samples of one edge can reach the pairing a cycle or two apart, and the front end takes arrivals less than four clk cycles apart as one edge (edges are 7.5 to 8.75 cycles apart, Integration notes, Clocks). A sample that arrives alone waits for the other branch. A sample of the other branch that arrives less than four cycles later pairs with it at once. One that arrives later, as with word selects that are not aligned, pairs with it four cycles after its arrival, so that a next sample of the waiting branch up to four cycles after it is still seen.

If a sample of one branch waits when that branch delivers its next sample, the pair is broken: the waiting sample is dropped, the symbol in flight is discarded and the timing-lost status bit is set. The samples of the edge that broke the pair start again, and the pair that they form (with the other branch's sample of that edge, or with the next one to arrive) has position 0.

Window and position
~~~~~~~~~~~~~~~~~~~

A position counter ``pos`` counts pairs from 0 to 2,159. Positions 0 to 111 are the cyclic prefix and are not stored. At position 112 + n, with n from 0 to 2,047, sample n of each branch is written to its capture banks: address n of ``cap_a0`` (``cap_b0``) for n below 1,024, and address n - 1,024 of ``cap_a1`` (``cap_b1``) otherwise. The symbol boundary is the step in which the pair at position 2,159 is written. After a reset of the core datapath or of the tuner receiver, after a BIST run and after a broken pair, positions restart: the first complete pair accepted after the release (or after the broken pair) has position 0. The front end accepts pairs during the initialization that follows a reset, because no capture write falls in the first 112 positions. A restart discards only the symbol being captured. A symbol whose boundary has passed is still processed and sent. Its boundary is complete once its last pair has stepped: a restart between that step and the latch of the per-symbol configuration leaves the latch cycle, the configuration, the peak deviation and the processing as without it, and a skipped symbol still sends its zero symbol and sets STATUS.skipped. The restart cancels only the skip that such a boundary would start, because the first pair after the restart begins a symbol of 2,160 pairs. The deviation measurement is cleared (see Deviation measurement). The symbol count and the state words are kept, except where the reset itself initializes them.

Window offset changes
~~~~~~~~~~~~~~~~~~~~~

The window offset register (11 bits, 0 to 2,047 samples) is latched at every symbol boundary, skipped ones included, in the latch cycle given under Per-symbol configuration, and once more when the first pair after a restart is accepted. That value is the reference for later moves and starts no skipped symbol. When the latched value differs from the previous one by d = new - old (the plain difference of the two 11-bit values, without wrap-around), the window moves d samples later. The symbol that ends at this boundary was captured with the old window and is processed normally. The next symbol is skipped: its length is 2,160 + d pairs, none of its samples is stored, and its boundary produces an output symbol of zero soft bits (the full count of the mode latched at that boundary, with ``sb_sym_start``) so that the host's symbol count stays aligned. Every later symbol has 2,160 pairs again. The boundary of a skipped symbol counts in the symbol count. A further move latched there starts another skipped symbol, with its own rotation or initialization. The peak deviation of a skipped symbol is discarded, and DEV_A and DEV_B keep their values.

A move of d samples turns bin k by 2 pi k d / 2,048, where k is the signed subcarrier index (k from -546 to 546). For \|d\| up to 16 the transform engine turns every stored channel estimate by that angle during the skipped symbol (see Estimate rotation). For a larger \|d\| the state words are initialized instead. The twiddle table is kept.

Deviation measurement
~~~~~~~~~~~~~~~~~~~~~

For each branch and each pair, with x the new sample and p the previous sample of that branch (zero after a clear):

.. code-block:: text

   zr = (xr*pr + xi*pi) >>> 16          (17-bit signed)
   zi = (xi*pr - xr*pi) >>> 16
   if zr == 0 and zi == 0: a = 0, and the steps below are skipped
   if zr < 0:  x0 = -zr, y0 = -zi, a0 = (zi >= 0) ? 32768 : -32768
   else:       x0 = zr,  y0 = zi,  a0 = 0
   for i in 0..13:                     (x, y 20-bit signed, a 18-bit signed)
       if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + ATAN[i]
       else:      x, y, a = x - (y >>> i), y + (x >>> i), a - ATAN[i]
   step angle = a                       (signed)

The zero vector occurs after every clear of the previous samples and would otherwise read as a large angle. ``ATAN[i] = round(atan(2^-i) * 65536 / (2 pi))``, that is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The angle unit is 2 pi / 65,536 per sample, so one FFT bin spacing (363.4 Hz) is 32 units.

The step angle is kept in 16 bits (s = a wrapped to -32,768 to 32,767, a step past half a turn wraps), and the last 23 steps of each branch pass a low-pass filter whose output is that branch's deviation at the pair:

.. code-block:: text

   y   = C[0] s[n] + C[1] s[n-1] + ... + C[22] s[n-22]
   dev = min(|y| >>> 15, 65535)
   C   = 146, 265, 221, -114, -673, -1121, -955, 219, 2378, 4970, 7092, 7912,
         7092, 4970, 2378, 219, -955, -1121, -673, -114, 221, 265, 146   (sum 32,768)

The filter follows the host's instantaneous frequency through the whole stereo multiplex, whose L-R subcarrier reaches 53 kHz: its gain is 1.000 at 1 kHz, 0.996 at 19 kHz, 1.002 at 38 kHz and 0.986 at 53 kHz, and lies within -1.4% and +0.2% of unity up to 53 kHz. It rejects the sidebands' phase modulation, which beats with the host at 54 kHz and above when the host is at its full deviation of 75 kHz, and mostly well above that: the gain is 0.69 at 80 kHz, 0.31 at 100 kHz and below 0.02 (35 dB) from 125 kHz. The peak of ``dev`` over the pairs of a symbol, prefix included, is kept per branch. At the symbol boundary it is latched as that symbol's peak deviation, and the running peak is cleared. A skipped symbol's peak is measured and discarded.

A restart and an initialization clear the previous samples, so the first step after them is zero, and the running peaks. An output counts in the peak only when its 23 steps all follow the clear, that is from the 23rd pair after it, so no step from before the clear and none across the gap reaches a peak. The clear waits for a measurement in flight, because that pair stepped before the restart and belongs to the symbol before it.

Each branch takes 49 cycles of the pair: six for the products, one to start the rotation and 14 for its steps, one to store the step, 23 for the filter taps (read one a cycle from a history that rotates once a cycle, so the one multiplier of the products serves them) and four for the end of the pipeline, the peak and the latch. The measurement of a pair therefore ends 98 cycles after its step (49 in ``iboc_single``).

The sidebands and the noise add a phase error to every sample, and the part of it that passes the filter adds to the host's frequency. The peak over a symbol takes the largest sum, so the reading lies a few percent above the host's peak, more for a host whose peak lasts longer. For a host of amplitude 12,000 frequency-modulated by a 900 Hz tone to 70 kHz peak deviation (6,164 units), QPSK at 52 per bin on every subcarrier of both sidebands (20 dB below the host), noise of 94 per component and flat channels (the test case ``deviation``), the reference model and the RTL read DEV_A and DEV_B of 6,496 to 6,641 after the second to fourth symbols, 5.4% to 7.7% above 6,164 (6,606 to 6,665 in ``iboc_single``). With the same sidebands, noise and channels and the host modulated by the stereo multiplex 75 kHz x (0.9 x (L/2 + L/2 x sin(2 x 2 pi 19 kHz t)) + 0.1 x sin(2 pi 19 kHz t)), L = sin(2 pi 1 kHz t) and the right channel silent, whose largest deviation at the sample instants is 72.4 kHz (6,373 units, the test case ``stereo``), they read 6,390 to 6,778 after the fourth to eighth symbols, 0.3% to 6.4% above 6,373 (6,492 to 6,807 in ``iboc_single``). Over 40 seeds of the reference model the two cases read 4.4% to 13.3% and 0.5% to 10.3% above the host's peak. Without sidebands and noise they read 6,161 to 6,162 and 6,368 to 6,378, so the filter itself keeps the peak of both hosts.

Transform engine
----------------

Butterfly
~~~~~~~~~

The transform is a 2,048-point radix-2 decimation-in-frequency FFT in 11 passes, s = 0 to 10, with span h = 1,024 >> s. In pass s each butterfly takes the points i and i + h, where bit 10 - s of i is 0, and the twiddle index m = (i mod h) << s.

.. code-block:: text

   ar = xr[i] + xr[i+h]        ai = xi[i] + xi[i+h]        (17-bit)
   dr = xr[i] - xr[i+h]        di = xi[i] - xi[i+h]
   out[i]   = ((ar + 1) >>> 1, (ai + 1) >>> 1)
   pr = dr*c + di*s            pi = di*c - dr*s
   out[i+h] = (sat16((pr + 32768) >>> 16), sat16((pi + 32768) >>> 16))

where (c, s) is the twiddle for m (W^m = c - j s). Every pass divides by two, so the transform computes X[k] = (1 / 2,048) sum x[n] W^(nk) within rounding. After pass 10, bin k lies at point bitrev11(k). Pass 0 reads point n from the capture banks (n below 1,024 from bank 0 at address n, the rest from bank 1 at address n - 1,024) and writes the transform banks. Passes 1 to 10 read and write the transform banks in place.

Bank mapping and butterfly order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Point a (11 bits) lies in transform bank ``2 * parity(a) + a[0]`` (``xf0`` to ``xf3``) at word address a[10:2]. The two points of a butterfly always differ in parity. In passes 0 to 9 they share a[0], so a butterfly uses banks {a[0], a[0] + 2}. In pass 10 they differ in a[0] and a butterfly uses banks {0, 3} or {1, 2} by the parity of i.

Butterflies are issued one per cycle in an order that alternates the pair of banks from cycle to cycle: in passes 0 to 9 in ascending i, and in pass 10 with i = 2j, where j[9:1] is a 9-bit count and j[0] = count parity XOR the parity of j[9:1] for cycle count c, so that parity(j) = c[0]. The latency from the read of a butterfly to the write of its results is odd, so in every cycle the two reads and the two writes fall on four different banks. The model checks this over all 11 passes. A pass starts when the writes of the previous pass are complete.

Twiddle table
~~~~~~~~~~~~~

The ``twiddle`` macro holds entry k (0 to 511) as c in bits 31 to 16 and s in bits 15 to 0, for the angle 2 pi k / 2,048. The generator builds entry k = 32 h + l from two constant tables of 16 and 32 entries:

.. code-block:: text

   CH[h] = round(32767 cos(2 pi 32 h / 2048))     SH[h] = round(32767 sin(2 pi 32 h / 2048))
   CL[l] = round(32767 cos(2 pi l / 2048))        SL[l] = round(32767 sin(2 pi l / 2048))
   c = (CH*CL - SH*SL + 16384) >>> 15
   s = (SH*CL + CH*SL + 16384) >>> 15

A twiddle for m from 0 to 1,023 is entry m when m is below 512, and (-s, c) of entry m - 512 otherwise. For a full-circle index m from 1,024 to 2,047 the twiddle is the negation of that for m - 1,024.

Estimate rotation
~~~~~~~~~~~~~~~~~

After a window move of d samples with \|d\| up to 16, every state word of both branches, active or not, has its estimate turned. For the word of subcarrier k (signed) the index is m = (k * d) mod 2,048 and (c, s) its full-circle twiddle:

.. code-block:: text

   hr' = sat16((hr*c - hi*s + 16384) >>> 15)
   hi' = sat16((hi*c + hr*s + 16384) >>> 15)

This multiplies the estimate by e^(+j 2 pi k d / 2048). Variance and spillover are unchanged, and an estimate of zero stays zero.

Subcarriers, partitions and processing order
--------------------------------------------

A sideband has up to 14 partitions of 19 subcarriers. Subcarrier k of the upper sideband is k = 280 + u, and of the lower sideband k = -(280 + u), with the distance index u from 0 to 266. The bin of subcarrier k lies at point bitrev11(k mod 2,048). Its state word lies at address u of the sideband's state macro (``state_a_lo``, ``state_a_up``, ``state_b_lo``, ``state_b_up``).

Subcarriers with u a multiple of 19 are reference subcarriers. The others carry QPSK data. Partition p covers u from 19 p to 19 p + 19, including the reference subcarriers at both ends. The sideband mode gives the number of partitions P (10, 11, 12 or 14), and the active subcarriers are those with u at least u0 = 266 - 19 P. P = 14 gives 267 subcarriers per sideband, 504 data subcarriers per branch and 1,008 soft bits per symbol; P = 10 gives 191, 360 and 720.

Post-processing takes the subcarriers of one sideband in steps: the reference at u0, then for each partition p from u0 / 19 to 13 the reference at 19 (p + 1) followed by the data subcarriers 19 p + 1 to 19 p + 18. The two sidebands are interleaved step by step, lower first, one step every two cycles. Reads of the state macros and of the bins fall on even cycles and writes on odd cycles. A step's state word is written back exactly four cycles after its read data is registered, so a write never meets a read of the same macro.

Channel estimator
-----------------

Inputs of a step are the bin Y = (yr, yi), the stored estimate H = (hr, hi), the variance V and the spillover S of the state word, and the symbol's block position b (see Reference sequence). A stored estimate of exactly zero means not acquired.

For a reference subcarrier:

.. code-block:: text

   if b is a sync position:  t = SYNC[b]
   else:                     t = (yr*hr + yi*hi >= 0) ? +1 : -1
   raw = (sat16(t*yr), sat16(t*yi))

For a data subcarrier u = 19 p + j, with R0 and R1 the raw estimates of the references at 19 p and 19 (p + 1) in this symbol and W[j] = floor(j * 65536 / 19 + 1/2):

.. code-block:: text

   rawr = R0r + (((R1r - R0r) * W[j]) >>> 16)
   rawi = R0i + (((R1i - R0i) * W[j]) >>> 16)

The smoothed estimate, for every subcarrier, with the estimate shift ``est_shift`` from the configuration:

.. code-block:: text

   if (hr == 0 and hi == 0) or (rawr*hr + rawi*hi < 0):  H' = raw
   else:  H' = (hr + ((rawr - hr) >>> est_shift), hi + ((rawi - hi) >>> est_shift))

The second condition catches an estimate that has locked on -H. On a reference subcarrier at a sync position it restarts the estimate from the known sign, so every partition recovers within one reference block after an initialization or a wrong start.

Reference sequence
~~~~~~~~~~~~~~~~~~

All reference subcarriers of a symbol carry the same BPSK value. The values are differentially coded and unknown, except at the sync positions of a 32-symbol block, where they are known absolutely. The block position of a symbol is b = (symbol count + ``block_phase``) mod 32, where the symbol count counts boundaries, skipped symbols included, since the last initialization (the first symbol after an initialization has count 0). The count restarts with the initialization after a reset or a BIST run (see Initialization) and is kept through a window move that initializes the state words. ``block_phase`` is a register that the host sets once it has found block sync. The sync positions and values are:

.. list-table::
   :header-rows: 1

   * - b
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SYNC[b]
     - +1
     - +1
     - -1
     - +1
     - -1
     - -1
     - +1
     - -1

Host tracker
------------

Decision error. For a reference subcarrier the expected bin is t H and the error is e = Y - t H. For a data subcarrier the QPSK decision is taken against the stored estimate:

.. code-block:: text

   zr = yr*hr + yi*hi            zi = yi*hr - yr*hi
   ar = (zr >= 0) ? +1 : -1      ai = (zi >= 0) ? +1 : -1
   gr = (hr*23170 + 16384) >>> 15    gi = (hi*23170 + 16384) >>> 15
   er = yr - (gr*ar - gi*ai)     ei = yi - (gr*ai + gi*ar)

In both cases E = satu16(er^2 + ei^2).

Spillover. With the symbol's peak deviation ``dev`` of the branch and the distance 280 + u in bins:

.. code-block:: text

   x  = max(0, spill_range + (dev >> 5) - (280 + u))
   St = satu16(spill_gain * x)
   S' = S + ((St - S) >>> spill_shift)

Variance. The spillover estimate is taken out of the error power before the recursion, so that steady interference does not raise the variance and switch its own erasure off:

.. code-block:: text

   Ec = max(0, E - S)          (S is the stored spillover, before its own update)
   V' = max(1, V + ((Ec - V) >>> var_shift))

The state word written back is H' in bits 63 to 32 (hr' in 63 to 48), V' in bits 31 to 16 and S' in bits 15 to 0.

Weighting and branch sum
------------------------

Only data subcarriers give soft bits. Both powers are measured at the unequalized bin, and the soft bits are the components of conj(H') Y / (V' + S'), which is maximum-ratio combining across the two branches:

.. code-block:: text

   pr = h'r*yr + h'i*yi          pi = h'r*yi - h'i*yr
   D  = V' + S'                  (17 bits, at least 1)
   e  = position of the leading one of D (0 to 16)
   f  = ((D << 6) >> e) & 63
   RM = floor(2^21 / (64 + f) + 1/2)
   erase = 16*S' > erase_ratio * V'
   soft_i = erase ? 0 : satm((pr*RM) >>> (15 + e - soft_gain))
   soft_q = erase ? 0 : satm((pi*RM) >>> (15 + e - soft_gain))

``erase_ratio`` is an 8-bit ratio with four fractional bits and ``soft_gain`` a 4-bit shift. The data steps of a branch are numbered n = 0 to 36 P - 1 in processing order. Branch A writes soft_i and soft_q, sign-extended to 16 bits, to ``softbit_buf`` addresses 2 n and 2 n + 1. Branch B reads them back and writes satm(A + B) for I in bits 31 to 16 and for Q in bits 15 to 0, sign-extended, into the transform-bank word that held its bin.

Limit flag
~~~~~~~~~~

STATUS.clipped (bit 5, see the Interface specification) records that the weighting limited a word on its way to the host. It is set by any of three limit events, each for a subcarrier that is not erased in the branch whose word was limited:

* Branch A writes to ``softbit_buf`` a soft bit whose value before the limit, ``(pr*RM) >>> (15 + e - soft_gain)`` or ``(pi*RM) >>> (15 + e - soft_gain)``, is above 2^(METRIC_WIDTH - 1) - 1 or below -2^(METRIC_WIDTH - 1), so that satm changed it.
* Branch B's soft bit fails the same test on branch B's value before the limit.
* The branch sum written to the transform bank, branch A's soft bit read back from ``softbit_buf`` plus branch B's, lies outside the same range, so that satm(A + B) changed it. Branch B's erasure qualifies it, since an erased branch B gives the sum A, which is already in range.

Nothing else sets it:

* An erased subcarrier never sets it through the erasing branch: its soft bit is 0 whatever its scaled value.
* The weighting's pipeline registers between symbols, and every cycle in which neither a branch A soft bit is written nor a branch B soft bit leaves the weighting, do not set it: the buffer's write strobe and branch B's output step qualify the limits.
* The zero words of a skipped symbol do not set it: they are not made by the pipeline.

A limit event is registered in post-processing in ``clip_event``, which the datapath's own reset clears (CTRL.core_reset, a memory test run and rst_n), and the flag in the register file is set from that register one cycle later. For branch A, the buffer's write strobe and the limit of its soft bit are registered together, in the cycle after the soft bit leaves the weighting. Branch B's output step is marked by ``sum_step``, the soft-bit buffer's read enable delayed by two cycles on the datapath reset, which is high in exactly the two cycles in which a data step's Q and I soft bits of branch B leave the weighting (Q in the odd cycle, I in the even one after it). These are also the cycles in which their sums are captured for the transform-bank word, the Q sum in the odd cycle and the I sum with the word's write. In a cycle with ``sum_step`` high, the limit of branch B's soft bit or of the sum is registered in ``clip_event`` in the cycle after the soft bit leaves the weighting, for Q and I alike, and the flag is set one cycle later, as for branch A.

A limit event that a core reset or a memory test cuts off before ``clip_event`` takes it therefore does not set the flag, and one that ``clip_event`` has taken has set it, however soon such a reset follows. A sum already formed for the transform bank stays counted when the symbol is then discarded, as a soft bit already written to the buffer does. The flag is cleared only by rst_n and by a write of STATUS with bit 5 set, and a limit event in the cycle of that write wins over the clear, as for timing_lost and skipped. Like them it lies in the register file, so CTRL.core_reset, CTRL.tuner_reset, a memory test run and a window move leave it as it is.

``soft_gain`` is latched with the rest of the per-symbol configuration, so a write of SOFT_GAIN shows in the flag from the first symbol that latches it (see Per-symbol configuration). At P = 14, branch A's soft bits of a symbol are written about 11,400 to 12,500 cycles after its boundary, and branch B's soft bits and sums of a data step leave the weighting 12,401 cycles after branch A's soft bits of the same step, about 23,800 to 24,900 cycles after the boundary. For another P the gap is 11,333 cycles plus two cycles for each of branch A's post-processing steps.

Output order
~~~~~~~~~~~~

The soft-bit port sends the data subcarriers of the lower sideband in ascending k (u from 266 down to u0), then those of the upper sideband in ascending k (u from u0 to 266), I before Q, one 16-bit word each. A symbol is 72 P words.

Symbol schedule
---------------

Cycle counts are from the symbol boundary, for P = 14.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Memories
   * - A transform: pass 0 reads cap_a0 and cap_a1, passes 1 to 10 xf0 to xf3
     - 11 x (1,024 + drain) = about 11,380
     - cap_a*, xf*, twiddle
   * - A post-processing
     - 534 steps x 2 + pipeline = about 1,085
     - xf* (read), state_a_*, softbit_buf (write)
   * - B transform
     - about 11,380, pass 0 from about 12,517 to 13,552
     - cap_b*, xf*, twiddle
   * - B post-processing
     - about 1,085
     - xf* (read and write), state_b_*, softbit_buf (read)
   * - Total until the drain starts
     - about 24,982
     -
   * - Drain, overlapping the next capture
     - 72 P x 4 = 4,032
     - xf* (read)

The requirement is 26,000 cycles from the tuner bit-clock edge that completes the last useful sample of the later branch to the rising edge of ``sb_clk`` at which the host first samples ``sb_sym_start`` high. The next symbol's first useful sample, at position 112, is written 113 x 140 = 15,820 cycles after the boundary, after B's first pass has read the capture banks.

Per-symbol configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Sideband mode, window offset, erasure ratio, smoothing shifts, spillover range and gain, soft gain and block phase are latched 99 cycles after the symbol boundary, when the deviation measurement of its last pair ends. Both branches and the drain of that symbol use the latched copy. A register write applied before the latch cycle is latched at this boundary, one applied in the latch cycle or later at the next. At a skipped boundary only the window offset and the sideband mode of the zero symbol are latched. When a mode change adds partitions, the state words from the new first active subcarrier up to the old one, exclusive, are initialized before A's post-processing reaches them (during A's transform). The reference at the old first active subcarrier keeps its word. Partitions are compared at processed boundaries only, against the partitions of the last processed symbol, which are 14 after an initialization.

Initialization
~~~~~~~~~~~~~~

After every reset of the core datapath and after every BIST run, the twiddle table is filled and every state word of the four state macros is written to its start value (estimate zero, variance 1,024, spillover zero). This takes about 530 cycles. The symbol in flight is discarded, the symbol count restarts at zero and the deviation history is cleared.

Memories
--------

Every macro sits behind ``sram_sp``, which ties A_DLY high, connects the BIST port to ``mbist`` and registers A_DOUT in flip-flops at the macro's pins with no logic in between. All macros are clocked by clk.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - cap_a0, cap_a1, cap_b0, cap_b1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - samples 0 to 1,023 and 1,024 to 2,047 of each branch
   * - xf0 to xf3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - one branch's 2,048 points; after B's post-processing the combined soft-bit pairs
   * - twiddle
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - cos and sin for 0 to pi/2 in 512 steps
   * - state_a_lo, state_a_up, state_b_lo, state_b_up
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - estimate, variance and spillover of each subcarrier, one macro per sideband per branch
   * - softbit_buf
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.8 x 336.46
     - branch A's soft bits of a symbol

The macros total 1.639 mm2.

Owners by schedule step:

.. list-table::
   :header-rows: 1

   * - Memory
     - Users
     - Exclusion
   * - capture banks
     - front end (write, positions 112 to 2,159), transform pass 0 (read)
     - pass 0 of B ends about 2,300 cycles before the first useful write of the next symbol
   * - transform banks
     - transform engine, post-processing, soft-bit port (drain)
     - the drain ends long before the next symbol's transform starts
   * - twiddle
     - transform engine (fill, butterflies, rotation)
     - one user
   * - state macros
     - post-processing, initialization, estimate rotation
     - the sequencer starts them in turn
   * - softbit_buf
     - post-processing
     - one user

Timing budgets
--------------

At the slow corner a 1,024-word read takes 7.25 to 7.5 ns and a 512-word read 6.4 to 6.6 ns. With the 3% setup uncertainty (0.288 ns) and the 5% derate, a read that goes straight into the wrapper's register leaves 1.0 to 1.3 ns of the 9.598 ns period, so the wrappers put no logic in that cycle. Every other stage is planned for about 7.5 ns of logic, which holds one 17 x 16 multiply and an adder.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget from the specification
     - What remains inside the chip
   * - Tuner inputs
     - valid 45% (37.78 ns) after the rising edge of tuner_bclk
     - 46.18 ns, less 2.52 ns of uncertainty, for the pad, the wire and the input register at the pad
   * - SPI inputs
     - valid 40% (20 ns) after a rising edge of spi_sclk, or after a falling edge for a standard mode 0 host, sampled at the next rising edge
     - 5 ns from a falling edge and 30 ns from a rising edge, less 1.5 ns of uncertainty, for the pad, the wire and the first register
   * - spi_miso
     - 40% output delay, launched at a rising edge and sampled at the next; held 2 ns after the launching edge for the host's hold time
     - 30 ns, less 1.5 ns; at least 2.05 ns from the clock pin to spi_miso (2 ns and the 50 ps hold uncertainty)
   * - Soft-bit port
     - 40% (15.36 ns) output delay against sb_clk, launched where sb_clk falls, two clk periods before the rising edge that samples it
     - 3.84 ns, less 1.15 ns, plus the delay of sb_clk itself from its divider through its pad, which the data shares
   * - Scan inputs
     - in shift, valid 40% (20 ns) after the rising edge of clk; outside shift, scan_in carries nothing and is held with the clock edge
     - in shift, 30 ns less 1.5 ns; outside shift, the crossing bound where a chain starts in the tuner or SPI domain
   * - scan_out, bist_done, bist_fail
     - in shift, 40% output delay; outside shift, valid within one core period
     - outside shift, 9.31 ns for the clock's way to the register, the register, the wire and the pad into 5 pF
   * - Crossings and asynchronous inputs
     - at most one core period
     - 9.598 ns from launch to the first synchronizer stage or the held-data register

Every port budget counts from the clock's edge at its package pin, as the board sees it. The
clock's own way through its pad and its tree is therefore part of each port path: it adds to the
time of an input and is taken from that of an output, and the hold of every input register has to
cover it.

Floorplan
---------

The outline is derived from the synthesized netlist at RTL freeze (see Size). At METRIC_WIDTH 12 the standard cells take 468,124 um2 by their LEF outlines and the macros 1,639,414 um2, so a utilization of 56% needs 3.763 mm2 of core, a square of 1,939.96 um. On the row grid (3.78 um) and the site grid (0.48 um) the core is 1,940.16 x 1,939.14 um, at 56.02%. Each side adds 100 um for the core ring and the pad-to-core wires, 180 um of I/O cell, 70 um of bond pad and 70 um to the seal ring, so the die is 2,783 um square. Decap, spare cells, fill and every buffer of the layout fit inside this outline.

The 14 macros lie in three horizontal strips, with their pins, which are all on the bottom edge on Metal2, facing the logic. The strips block Metal1 to Metal4, so signals cross them only in their gaps or on Metal5.

.. list-table::
   :header-rows: 1

   * - From south to north
     - Contents
     - Height (um)
   * - South strip, pins up
     - state_b_lo and state_b_up from the west edge, softbit_buf at the east edge
     - 191.34 (336.46 at softbit_buf)
   * - Band S
     - channel estimator, host tracker, weighting, soft-bit port at the east end
     - 460.5
   * - Middle strip
     - state_a_lo and state_a_up with pins down into band S, xf0 to xf3 above them with pins up into band N, and a channel at the east end that joins the bands
     - 386.46
   * - Band N
     - front end and the twiddle macro (turned so that its pins face east) at the west end, transform engine in the middle, SPI registers and sequencer under the north gap
     - 564.4
   * - North strip, pins down
     - cap_a0, cap_a1, cap_b0, cap_b1, with a gap in the middle for the SPI wires
     - 336.46

The strips take 914.26 um of the core's height. The remaining 1,024.88 um is split between the bands in proportion to the cell area that each holds (215,210 um2 south, 252,915 um2 north, giving 460.7 and 564.2 um), after the area that softbit_buf and the twiddle macro take from them. Every strip edge facing a band has a halo of 20 um, and the turned twiddle macro, 416.64 um tall, fits its band with the same halo. The east channel of the middle strip is 257.04 um wide and has a placement density limit of 50%, so that the wires between the bands have room to turn. Scan pins come in through the gap between state_b_up and softbit_buf.

The transform banks start on the first row at least 3.78 um above the state macros, so 3.78 to 7.56 um above them as the rows fall: the wells at the two macros' facing edges need 1.8 um of p-well between them. With release 2.4's cell area the gap is 5.22 um and the middle strip 387.90 um high. The floorplan check fails on two macros closer than 3.78 um.

Pads
----

The pad ring has 69 pads: 49 signal pads, six core VDD, six core VSS, four IOVDD and four IOVSS, and four corner cells. Inputs are sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA, whose delay tables reach the 5 pF board load. Supply pads that would abut are separated by an I/O filler.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
     - Supplies
   * - West
     - 13
     - clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i, tuner_b_q
     - 2 VDD, 2 VSS
   * - North
     - 15
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en, bist_en, bist_done, bist_fail
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - East
     - 25
     - sb_clk, sb_data[15:0], sb_valid, sb_sym_start
     - VDD, VSS, 2 IOVDD, 2 IOVSS
   * - South
     - 16
     - scan_in[5:0], scan_out[5:0]
     - VDD, VSS, IOVDD, IOVSS

The pad list in bonding order, with each pad's position, is generated from the placed pad ring by ``scripts/pad_list.py`` into ``doc/pad_list.csv``.

Power
-----

The core grid has Metal1 followpin rails, TopMetal1 and TopMetal2 straps 4 um wide at a pitch of 75.6 um, and a core ring on TopMetal1 and TopMetal2, 20 um wide, joined to the core supply pads. Over each macro, Metal5 stripes 2 um wide at a pitch of 20.16 um cross the macro's Metal4 VDD!, VDDARRAY! and VSS! pins and join the TopMetal1 straps. The grid is fed only from the six VDD and six VSS pads.

The static drop limit is 2% of the supply per rail at 1.25 times the heavier of two loads: full-load receive (both branches, widest mode) and the memory BIST, which runs all 14 macros at once. Static drop is linear in current, so at a workload's own power the limit is 1.6%. The BIST draws about 77 mW in the macros alone against about 23 mW for receive, so the BIST run is sign-off's power workload, measured over the BIST window of the ``mbist`` testbench run. On release 2.0's layout sign-off measured 64.2 mW for the memory test (46.6 mW of it in the macros) with a static drop of 0.368%, and 35.4 mW for receive with 0.291%, from the testbench's activity on the final netlist (release 1.0: 70.2 mW and 44.3 mW). The project's own IR script evaluates both loads at 1.25 times against 2%, from the testbench's switching activity on the final netlist over the same intervals as sign-off (the processing interval of one symbol for receive). On the earlier release layout it found 45.1 mW for receive and 70.8 mW for the memory test, within 2% of sign-off. Its activity estimate without a testbench (``--estimate``) gives every macro the same enable duty and is a floorplanning figure only, not a result. Decap of at least 4% of the standard-cell area is inserted before detailed routing, and spare cells (at least 1% of instances, gates and scan flip-flops with tied inputs) lie on a grid no coarser than 280 um, so that no core cell is more than 200 um from one.

Receive power is also given averaged over one symbol of the workload run. The window is one symbol of the testbench's sample clock, 2,160 sample periods (2,901,657.6 ns), and ends at ``sb_sym_start`` of the second symbol that the run processes. It therefore begins within a few cycles of the first processed symbol's ``sb_sym_start`` and holds that symbol's soft-bit drain, the idle time up to the next boundary and the second symbol's processing, which starts at its boundary (pair 4,319, 5,813,309 ns). The rule and its symbol index are the same for both configurations. For ``iboc_chip`` the window runs from 3,150,395.4 to 6,052,053 ns in absolute times, and every release since 1.0 is measured on it. Over that window release 2.0 draws 6.58 mW, against 23.89 mW for release 1.0, and 5.03 mW over its idle part, most of it sb_clk's pad and the clock tree in front of the gates.

Clock gating
~~~~~~~~~~~~

Every unit that idles between symbols, and every group of registers that holds between events, is
clocked through a gate of its own. Each gate is ``sg13g2_slgcp_1`` behind ``clock_gate``. Its latch
passes the enable in clk's low phase, so an enable that rises in a cycle clocks the registers at the
end of that cycle. Its test enable is scan_en, so shift clocks every flip-flop. The sb_clk divider,
the synchronizers and the output registers' load flags stay on clk.

The transform engine and post-processing have registers on both sides of the middle strip (see
Floorplan). Each of them has two gates, one for its registers in band N and one for those in band S,
with the same enable and test enable, so that no gated tree crosses the strip. A register or register
array is clocked as a whole from the band that held most of its flip-flops in release 2.0's layout.
The transform engine's state write register was split evenly there and is clocked from band S, which
the state macros' pins face. The layout places the registers of each of these four gates in its own
band: a register that global placement leaves on the other side of the strip is moved across it and
held there while placement goes on. The chip has 26 gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_fft_north_clock_gate``
     - transform engine: command state, pipeline, operands, products, and the capture, transform bank and twiddle ports (493)
     - fft_start, or the engine busy or done
   * - ``u_fft_south_clock_gate``
     - transform engine: the carried low points, the state macro port and its write register (176)
     - as the north gate
   * - ``u_post_north_clock_gate``
     - post-processing: step control and pipeline, state address, transform bank port with the branch sums, the host tracker's spillover target (222)
     - post_start, or the unit initializing, processing or done, or clip_event set
   * - ``u_post_south_clock_gate``
     - post-processing: cycle parity and branch, read data, channel estimator, the rest of the host tracker, weighting, state word and state macro enables, soft-bit buffer port, clip_event (621)
     - as the north gate
   * - ``u_sequencer_clock_gate``
     - sequencer (130)
     - state other than IDLE, a boundary, a skipped boundary, a pending rotation or zero symbol, a port start in flight, or a done from either unit
   * - ``u_mbist_clock_gate``
     - memory test engine (59)
     - the synchronized bist_en, or the engine's hold
   * - ``u_front_end.u_capture_clock_gate``
     - front end: held words, pairing, position, capture address, boundary and window latch (265)
     - a toggle edge, an arrival, a pair or a broken pair, a capture write, a boundary, or a pending measurement that ends
   * - ``u_deviation_meter.u_clock_gate``
     - deviation meter, without the step histories (337)
     - a start, busy, done, a clear, or a clear waiting for the measurement in flight
   * - ``u_deviation_meter.u_history_a_clock_gate``, ``u_history_b_clock_gate``
     - the step history of one branch (368 each)
     - the meter busy with that branch, from the cycle that stores the new step through the last filter tap
   * - ``u_regs.u_clock_gate``
     - register file (125)
     - a write or read request, a boundary, a sent symbol, a counter clear, or a status event
   * - ``u_port.u_clock_gate``
     - soft-bit port, without its sb_clk divider (127)
     - a start, busy, or sb_valid set
   * - ``u_clock_gate`` of each memory wrapper
     - the read data register (16, 32 or 64)
     - a read in the cycle before, or a memory test in progress

The transform engine's and post-processing's enables rise with their start pulses in the same cycle
and hold through the last write-back and the done pulse, so the symbol schedule is the same to the
cycle as without gates. The sequencer's and the memory test engine's gates are open out of reset, and
the units' gates open with the initialization start. The memory test engine's gate is opened from the
chip-reset domain alone, because the sequencer is held in reset during a test. 3,851 of the 3,889
flip-flops on clk are gated.

A gated register that loads read data while its unit is idle (the transform engine's operands and
products, post-processing's products and error terms) keeps its last value instead. Such a register is
only used under its unit's valid strobe, and a new start loads it before any write takes it, so no
port changes in any cycle (``make gating-check`` compares the chip's ports in every run of the
testbench with the gates as built and with every gate open).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk
     - pad, west
     - 9.598 ns (func, mbist), 50 ns (shift)
     - all macros and the datapath
   * - tuner_bclk
     - pad, west
     - 83.96 ns
     - tuner receiver
   * - spi_sclk
     - pad, north
     - 50 ns at least
     - SPI shift register, bit counter and holding flops
   * - sb_clk
     - clk divided by 4, pad, east
     - 38.392 ns
     - forwarded with the soft-bit port

All clocks are asynchronous to each other. Every crossing is a two-flop synchronizer or a toggle handshake with held data. In test mode a wrapped clock mux switches the tuner_bclk and spi_sclk domains to clk.

Each clock has a tree of its own, built by the layout flow from its pad with a fanout of eight at most. The tuner and SPI trees start at the outputs of their test clock muxes, so in func and mbist they carry tuner_bclk and spi_sclk. In shift every flip-flop takes scan_en, so every one of them is a port register. The project holds port registers to bounds of its own, tighter than sign-off's clocks check, which for a design with macros allows the larger of 3% of the period and 500 ps: in shift every flip-flop and latch that captures data must be clocked within 0.300 ns of the mean, and in func and mbist the port registers on clk within 2% of the period (0.192 ns). The clk input of each test clock mux is therefore not hung on a leaf of the clk tree, which would put the whole clk tree in front of the domain's own tree. It is fed by a line of its own instead, built after the trees:

* The target arrival at the mux input is the mean arrival at the clk registers, less the domain tree's mean latency from the mux output and the mux's own delay, all at the slow corner with placement estimates.
* The line starts on the clk pad's net, or on a net of the clk tree whose arrival leaves room for the line, and is repeated by ``sg13g2_buf_16`` cells at most 600 um apart.
* Delay cells (``sg13g2_dlygate4sd*`` and ``sg13g2_buf_2``) are then put in front of the mux, the longest first, until the line reaches its target within 30 ps.

The lines are marked do-not-touch, so that timing repair leaves them as sized. Lockup latches are placed beside the flip-flop that launches into them, on its tree, so that a latch does not stretch a small domain's tree across the die.

The clk tree passes through the 26 clock gates of Clock gating. Each gate is placed at the centroid of its registers, and the trees behind the gates are built first, so that the tree in front of them balances the gated branches against the free registers. The memories' clock pins stay on the free tree, because a macro must see the edge of every access. A memory whose output registers are gated gets a leaf buffer of its own at its pins, fed from the net in front of the wrapper's gate and delayed until it arrives with those registers. In shift scan_en is also the test enable of every gate, which has its own setup and hold check, so every gate is a port register too. The 0.300 ns bound applies to the flip-flops and latches that capture data, and the gates are held by their test enables' own checks. Sign-off's clocks check applies unchanged to whatever it counts.

The tree is built on placement estimates, and routing moves its branches apart by up to 0.6 ns, mostly between gated branches. The routed trees are therefore balanced again, on the flow's extraction, which agrees with sign-off's within 20 ps at every register (Clock closure, run record). Timed in shift at the slow corner, every leaf of flip-flops and latches is delayed into a band of 0.2 ns below the latest leaf: first each gated tree, test clock line or leaf of the free tree as a whole by delay cells in front of its gate, mux input or leaf buffer, then each leaf of a gated tree that still arrives early by delay cells in front of its own buffer. No tree is rebuilt. Each memory leaf is delayed to its output registers' mean arrival or gives back delay cells. The stage routes its changes, extracts the layout again and repeats until no leaf needs a change, three rounds at most, and reports the paths into and out of every memory in every mode after each round. Scan enable changes with the clk edge at its pin in shift, so its hold at every flip-flop covers the whole clock insertion delay: a line of delay cells at the root of its tree covers it once, sized at the fast corner. The ECO that follows holds every cell and net of the clock network, and the skew is measured on the final layout.

``rst_n`` asserts asynchronously and is released through a reset synchronizer in clk and in tuner_bclk. The spi_sclk domain has no reset synchronizer because spi_sclk runs only within a frame. Its shift register and bit counter are held in reset while ``spi_cs_n`` is high, and its holding flops are reset by ``rst_n`` alone. The clear of the frame flops reaches the holding flops through the flops' clear arcs, so their hold against spi_cs_n rising just after the last edge is timed with those arcs enabled (Integration notes, Board timing). Two SPI register bits reset the core datapath and the tuner receiver alone. The effect of each reset on the ports is given in the Interface specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - func
     - test_mode 0, scan_en 0, bist_en 0
     - all four
   * - shift
     - test_mode 1, scan_en timed
     - clk at 20 MHz only
   * - mbist
     - as func with bist_en 1
     - all four

Size
----

The plan put the chip at about 31,000 cells with the metric path at 14 bits, and expected the width to move the count most. Synthesis of the full RTL gave the counts below (standard cells, pads and macros excluded). The width moves the count by less than 1%, because the metric path ends in the soft-bit buffer and the branch sum. Most of the logic is in the post-processing pipeline (about 18,000 cells, eight multiplier pairs shared between even and odd cycles) and the transform engine (about 7,900 cells). The width is therefore set to 12, and the planned size is corrected to the figure below.

.. list-table::
   :header-rows: 1

   * - METRIC_WIDTH
     - Cells
     - Cells without buffers and ties
     - Area (um2)
   * - 12
     - 35,390
     - 34,202
     - 464,943
   * - 14
     - 35,644
     - 34,265
     - 468,223
   * - 16
     - 35,607
     - 34,233
     - 466,941

The corrected planned size was 35,400 cells at synthesis, and is 37,300 from release 2.4 on (see RTL freeze). Scan, the clock trees, repair buffers, decap and spare cells come on top in the layout.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of the first full layout pass. Its synthesis at METRIC_WIDTH 12 has 35,552 standard cells (34,097 without buffers and ties) of 467,952 um2 by their Liberty areas and 468,124 um2 by their LEF outlines, and the 14 macros take 1,639,414 um2. At 56% this gives the core of 1,940.16 x 1,939.14 um (3.762 mm2) and the die of 2,783 x 2,783 um of Floorplan, which the layout settings now hold fixed. The constraints of the release time the SPI inputs from the falling edge of spi_sclk as well, and with them the same RTL synthesizes to 35,428 standard cells (34,134 without buffers and ties, 465,709 um2), 0.3% fewer, inside the same outline. A later RTL change names, in its commit, the report, review finding or failing test that calls for it. Release 2.0 adds STATUS.clipped and the clock gates, and synthesizes to 35,485 standard cells (34,278 without buffers and ties, 466,099 um2), 0.2% above the corrected plan, inside the same outline. Release 2.1 splits two of the gates by band and is synthesized on the flow platform's standard-cell views, which sign-off reads: 35,545 standard cells (34,211 without buffers and ties, 467,299 um2), 0.4% above the corrected plan, inside the same outline. Release 2.3 pairs samples by tuner_bclk edge and measures the deviation over blocks of 16 pairs: 35,775 standard cells (34,402 without buffers and ties, 472,713 um2) with synthesis at high effort, 1.1% above the corrected plan, inside the same outline. Release 2.4 measures the deviation through a filter of 23 taps, whose step histories add 736 flip-flops: 37,339 standard cells (35,554 without buffers and ties, 516,695 um2), 5.5% above the corrected plan, so the planned size is corrected again to 37,300 cells at synthesis. The outline stays as frozen, and the starting utilization rises from 56.1% to 57.3%.

Test
----

Six scan chains are stitched by location, with their pins on the south edge and lockup latches where a chain passes between root clocks. A flip-flop's root clock is traced back through clock gates, buffers and the test clock muxes' functional input, so the gated registers join the chains of clk like any other. A lockup latch is clocked and placed with the flip-flop before it. Their lengths differ by one flip-flop at most. Each chain ends on a flip-flop with a live reset, so that every scan output is known after reset, and never on the first stage of a synchronizer. In test mode the generated resets (the clk and tuner_bclk synchronizers, the datapath reset and the tuner reset request) are all taken from rst_n through wrapped mux cells, so that shifting through reset logic never resets a chain. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable tied to ``scan_en``, so shift clocks every flip-flop whatever the gates' functional enables hold. The March C- test runs through the macros' BIST ports. It takes 10 x 1,024 cycles, and a failing macro is identified in an SPI status register.

Single-tuner derivative
-----------------------

``iboc_single`` is the same receiver for car radios without antenna diversity. It takes tuner A alone, processes branch A and sends branch A's weighted soft bits on the soft-bit port in the format, order and rates of ``iboc_chip``. Both chips are built from one RTL. The core parameter ``BRANCHES`` is 2 in ``iboc_chip`` and 1 in ``iboc_single``, and the logic and macros that serve only branch B are not built when it is 1. ``iboc_single`` is a second top level with its own pad ring, floorplan, constraints, sign-off configuration and layout. Its ports, registers and the outcomes seen at them are given in the Interface specification (Single-tuner derivative).

Everything in the sections above holds for ``iboc_single`` except what is given here. In particular the number formats, the transform, the channel estimator, the host tracker, the weighting of one branch, the output order, the per-symbol configuration, the clocks and their periods, the uncertainty, the port budgets, the modes, the corners, the routing layers and ``METRIC_WIDTH`` of 12 are unchanged. ``METRIC_WIDTH`` stays at 12 because the width and scaling of the soft bits are part of the host interface.

Units by configuration
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - ``iboc_chip`` (``BRANCHES`` = 2)
     - ``iboc_single`` (``BRANCHES`` = 1)
   * - Tuner receiver
     - tuners A and B
     - tuner A
   * - Front end
     - pairs the two branches' samples, counts pairs, restarts at a broken pair
     - takes each of A's samples as it arrives and counts them
   * - Deviation meter
     - both branches, DEV_A and DEV_B
     - branch A, DEV_A (DEV_B reads 0)
   * - Transform engine
     - two transforms a symbol, A from cap_a0 and cap_a1, B from cap_b0 and cap_b1
     - one transform a symbol, from cap_a0 and cap_a1
   * - Channel estimator, host tracker
     - state_a_lo and state_a_up, then state_b_lo and state_b_up
     - state_a_lo and state_a_up
   * - Weighting and post-processing
     - branch A's soft bits to softbit_buf, then the sums with branch B into the transform banks
     - branch A's soft bits into the transform banks, without softbit_buf or a sum
   * - Soft-bit port
     - the branch sums
     - branch A's soft bits, same drain
   * - Control
     - ID 0x1B0C
     - ID 0x1B1C
   * - Memory BIST
     - 14 macros
     - nine macros, BIST_MAP bits of absent macros read 0

Front end
~~~~~~~~~

With one branch the front end takes each of branch A's samples as it arrives. The rules of Front end hold with "pair" read as "sample of branch A". Positions count A's samples, and the symbol boundary is the cycle in which A's last useful sample is written. The broken pair of the two-branch chip has no cause with one tuner, so the positions restart only after rst_n, after the release of the core datapath reset or the tuner reset, and after a BIST run, and STATUS.timing_lost is set for those alone. The cases one by one are listed in the Interface specification (Single-tuner derivative, Front end with one branch).

Symbol schedule
~~~~~~~~~~~~~~~

Branch A's post-processing writes the soft bits of each data subcarrier into the transform-bank word that held its bin, as branch B's post-processing writes the sums in ``iboc_chip``. Cycle counts are from the capture write of A's last useful sample, for P = 14, as the RTL gives them in simulation. The per-symbol configuration is latched 50 cycles after that write, when the deviation measurement of the sample ends (99 cycles in ``iboc_chip``, whose meter takes both branches).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Memories
   * - A transform: pass 0 reads cap_a0 and cap_a1, passes 1 to 10 xf0 to xf3
     - 11,321, from cycle 51 to 11,372, pass 0 within about the first 1,086
     - cap_a0, cap_a1, xf*, twiddle
   * - A post-processing
     - 534 steps x 2 + pipeline = 1,078
     - xf* (read and write), state_a_lo, state_a_up
   * - Until sb_sym_start rises
     - 12,459 to 12,461
     -
   * - Drain, overlapping the next capture
     - 72 P x 4 = 4,032
     - xf* (read)

The bound of 26,000 cycles is that of ``iboc_chip`` and is counted from the tuner bit-clock edge that completes branch A's last useful sample. The measured latency is given in the Interface specification (Single-tuner derivative, Latency). The initialization after a reset or a BIST run fills the twiddle table and writes the state words of state_a_lo and state_a_up, in about 530 cycles as in ``iboc_chip``.

Limit flag
~~~~~~~~~~

With one branch there is no soft-bit buffer and no branch B step, so neither of the two-branch chip's strobes exists. The flag's event is the write of a soft-bit word into the transform bank for the host. A data step's Q soft bit leaves the weighting in an odd cycle. Its value is held in the word register of the transform bank port, and its limit decision, qualified by the subcarrier's erasure, is held beside the weighting. The I soft bit leaves in the even cycle after it. At the end of that even cycle the word's write is issued, and ``clip_event`` takes the I or Q limit decision together with the write strobe. The flag in the register file is set from ``clip_event`` one cycle later, at the edge where the bank stores the word. ``clip_event`` and the transform bank's enables are cleared by the same datapath reset (CTRL.core_reset, a memory test run and rst_n), so a core reset that cuts post-processing before a word is written never sets the flag for it, and a word already written stays counted. A limit in the cycle of a clearing write wins, as in ``iboc_chip``. The limits are those of Limit flag, applied to branch A's soft bits instead of the sums.

Memories
~~~~~~~~

``iboc_single`` has nine macros, 0.979 mm2 in all, each behind ``sram_sp`` as in ``iboc_chip``.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - cap_a0, cap_a1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - samples 0 to 1,023 and 1,024 to 2,047 of branch A
   * - xf0 to xf3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - branch A's 2,048 points; after post-processing the soft-bit pairs for the port
   * - twiddle
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - cos and sin for 0 to pi/2 in 512 steps
   * - state_a_lo, state_a_up
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - estimate, variance and spillover of each subcarrier, one macro per sideband

The owners are those of ``iboc_chip`` without softbit_buf. The front end's capture writes and pass 0 never meet, because pass 0 ends within about 1,086 cycles of the boundary and the first useful sample of the next symbol is written 15,820 cycles after it. The drain of a symbol ends about 16,500 cycles after its boundary, long before the next transform.

Size
~~~~

The derivative was planned at about 33,000 standard cells at synthesis. The transform engine and post-processing serve both branches in ``iboc_chip`` and stay whole in ``iboc_single``, so one branch removes only the logic that serves branch B alone: tuner B's receiver, the pairing, branch B's deviation measurement, the ports of the five absent macros and the branch sum. The first synthesis of ``iboc_single`` at ``METRIC_WIDTH`` 12 has 33,102 standard cells (31,770 without buffers and ties) of 421,848 um2 by their Liberty areas, with 2,750 flip-flops, and the nine macros take 979,170 um2. The planned size is corrected to about 33,100 cells at synthesis. The RTL at its freeze synthesizes to 33,148 standard cells in the layout flow (31,770 without buffers and ties). Release 1.1, with release 2.3's front end and synthesis at high effort, synthesizes to 32,736 standard cells (31,123 without buffers and ties, 421,490 um2), 1.1% below its corrected plan. Release 1.2, with release 2.4's deviation measurement, synthesizes to 33,794 standard cells (32,119 without buffers and ties, 444,885 um2), 2.1% above its corrected plan, and its starting utilization in the held outline is 53.2%.

Pads
~~~~

The pad ring has 66 pads: 46 signal pads, six core VDD, six core VSS, four IOVDD and four IOVSS, and four corner cells. The signal pads keep their sides, and the pad cells are those of ``iboc_chip``. The east side carries only the soft-bit port and the supplies of its outputs, so its core VDD and VSS pads move to the south side. No two supply pads abut. The east side's 23 pads fill it at the die that they set, so its supply pads are placed apart among the outputs. On the other sides supply pads that would abut are separated by an I/O filler, as in ``iboc_chip``. The pad list in bonding order is generated from the placed pad ring, as for ``iboc_chip``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
     - Supplies
   * - West
     - 10
     - clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q
     - 2 VDD, 2 VSS
   * - North
     - 15
     - spi_sclk, spi_cs_n, spi_mosi, spi_miso, test_mode, scan_en, bist_en, bist_done, bist_fail
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - East
     - 23
     - sb_clk, sb_data[15:0], sb_valid, sb_sym_start
     - 2 IOVDD, 2 IOVSS
   * - South
     - 18
     - scan_in[5:0], scan_out[5:0]
     - 2 VDD, 2 VSS, IOVDD, IOVSS

Frame
~~~~~

The die is square, and its side is the larger of two needs. The core must hold the synthesized cells and the nine macros at 56%, and each side of the die adds 420 um to the core as in ``iboc_chip`` (100 um for the core ring and the pad-to-core wires, 180 um of I/O cell, 70 um of bond pad and 70 um to the seal ring). The pad ring must hold the east side. A side holds (D - 640 um) / 80 um pads between its corner cells for a die side D, and the east side's 23 pads, among which no two supply pads may abut, need D of at least 23 x 80 + 640 = 2,480 um. Every supply pad that can move is placed on another side, so no other side needs more.

The figures below come from the first synthesis of ``iboc_single`` (see Size) and the pad list. The pad ring binds by 58 um, so the core is larger than 56% needs and the starting utilization is 52.3%. Decap, spare cells, fill and every buffer of the layout fit inside this outline.

The derivative's RTL is frozen with its first full pass (commit 6a8f1d8), and its outline with it: a die of 2,480 um square, bound by the pad ring, a core of 1,639.68 x 1,632.96 um, and a starting utilization of 52.33% (33,148 synthesized cells and nine macros). The core at 56% would need a die of 2,422 um.

The outline is held, not derived from the netlist. The derivative's layout settings give the die side (2,480 um) and the core's width and height (1,639.68 and 1,632.96 um), and the floorplan places the core at the offsets shared with ``iboc_chip`` (420.00 um from the west edge, 423.36 um from the south edge, the first site and row beyond the 420 um margin). The floorplan stops if these figures give a die other than 2,480 um or one that the pad ring cannot hold. The flow's floorplan check holds the placed layout to the same die, offsets and core, each within 0.005 um, and to a starting utilization of 0.523 within 0.005, and sign-off's die-area goal (at most 6,150,500 um2, the 2,480 um die) reads the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells and macros at synthesis
     - 421,848 um2 and 979,170 um2, 1,401,018 um2 together
   * - Core side at 56%, and its die
     - 1,581.7 um, 2,421.7 um
   * - Die side needed by the pad ring
     - 2,480 um
   * - Need that binds
     - the pad ring, by 58 um
   * - Die
     - 2,480 x 2,480 um
   * - Core on the row (3.78 um) and site (0.48 um) grid
     - 1,639.68 x 1,632.96 um, at 420.00, 423.36 um from the die's origin
   * - Starting utilization
     - 1,401,018 / 2,677,532 um2 = 52.3%

Floorplan
~~~~~~~~~

The two-branch chip's strips do not scale down: four transform banks side by side need 1,667 um, more than the core's width. The clock gates of the transform engine and post-processing are split into a north and a south gate in the shared RTL by the band of the two-branch layout that their registers face (Clock gating), and a register cannot move between them without changing ``iboc_chip``. The derivative's floorplan therefore keeps that partition. Every register of a north gate (the transform engine's capture, transform bank and twiddle ports, post-processing's transform bank port and state address) faces band N, and the state macros and the weighting face band S, so that no gated tree crosses a strip. The macros' pins lie on their bottom edge on Metal2, and the strips block Metal1 to Metal4, as in ``iboc_chip``.

.. list-table::
   :header-rows: 1

   * - From south to north
     - Contents
     - Height (um)
   * - South strip, pins up
     - state_a_lo at the west end and state_a_up at the east end, with a gap of 70.40 um between them for the scan wires
     - 191.34
   * - Band S
     - channel estimator, host tracker, weighting
     - 455.04
   * - Middle strip, pins up
     - xf0, xf1 and xf3 from the west, with a channel of 379.68 um at the east end that joins the bands
     - 191.34
   * - Band N
     - front end and the twiddle macro turned so that its pins face east at the west end, transform engine, SPI registers, sequencer and soft-bit port at the east end
     - 455.04
   * - North strip, pins down
     - cap_a0 and cap_a1 from the west, and xf2 at the east end, with a gap of 384.96 um between cap_a1 and xf2 for the SPI wires
     - 336.46

The strips take 719.14 um of the core's 1,632.96 um height. The bands are 455.04 um each, halos included, and 3.74 um at the top of the core stay unused. Every strip edge facing a band has a halo of 20 um. The turned twiddle macro is 416.64 um tall and sits 20.34 um above the middle strip and 18.06 um below the capture banks, so its halo on the north side is 1.94 um short of the others. Macros within a strip are 5.04 um apart. The two state macros fill the core's width but for 70.40 um between them, which is kept free of cells for the scan wires. The soft-bit port has a gate of its own and is bound to neither band. Its registers are placed at the east end of band N, beside the register file and the sequencer and over the east channel, not in band S as in ``iboc_chip``. The port reads its words from the transform banks, whose pins face band N in the derivative's middle strip, and its outputs leave by the east pads, so the east end of band N is the shortest path from both. Global placement finds this position from the netlist. No region binds the port, and the derivative's first full pass met timing with it there. The east channel has a placement density limit of 50%, as in ``iboc_chip``. The arrangement is checked at global placement and at global route, with a picture and the congestion map, before the first full pass, and is revised there if a band cannot hold its logic or a gated tree crosses a strip.

Power, clock gating and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of ``iboc_chip``: Metal1 followpin rails, TopMetal1 and TopMetal2 straps 4 um wide at a pitch of 75.6 um, a core ring on TopMetal1 and TopMetal2 joined to the six VDD and six VSS pads, and Metal5 stripes over each macro joining its supply pins to the TopMetal1 straps. The static drop limit is the same rule, 2% per rail at 1.25 times the heavier of full-load receive and the memory BIST, or 1.6% at the workload's own power. The BIST runs all nine macros at once and receive runs one branch, so the memory test is the heavier load and sign-off's power workload. On the derivative's release layout sign-off measured 39.46 mW for the memory test (26.8 mW of it in the macros) with a static drop of 0.284%, and 33.33 mW for receive over a symbol's busy part. The project's own IR script finds 0.36% on VDD for either load at 1.25 times. Over the symbol window of Power (the same rule as for ``iboc_chip``) the derivative draws 4.515 mW, against 6.785 mW for ``iboc_chip`` release 2.2. Decap of at least 4% of the standard-cell area and spare cells (at least 1% of instances, none farther than 200 um from a core cell) fit inside the outline.

The chip has 20 clock gates: the eleven unit gates of Clock gating (one step history), with the transform engine's and post-processing's north and south gates and their register partition unchanged, and the gates of the nine memory wrappers. The layout places the registers of each north gate in band N and those of each south gate in band S. The project's port-skew bounds (0.300 ns in shift for flip-flops and latches that capture data, 2% of the period in func and mbist) apply at every corner.

Test is that of ``iboc_chip``. Six scan chains of equal length within one flip-flop are stitched by location, with their pins on the south edge and lockup latches where a chain passes between root clocks. The March C- test runs over the nine macros through their BIST ports in 10 x 1,024 cycles, set by the 1,024-word capture banks, and BIST_MAP keeps its bit positions.
