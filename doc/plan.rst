Moire-DPD transmit baseband
===========================

``moire_tx`` is the whole S1G (802.11ah) transmit baseband of a HaLow access-point SoC. It takes coded,
interleaved bits and configuration packets from the PHY encoder, maps them onto 32- or 64-point OFDM
symbols, shapes and interpolates them to 16 Msps, predistorts them with a four-tap memory polynomial and
hands them to the DAC. An adaptation engine captures the predistorter output and the observation receiver's
feedback and accumulates the indirect-learning normal equations, which host firmware solves. The new
coefficients are written back and expanded into the predistorter tables.

The block is one flat level on sky130hd, about 87,000 cells with 15,000 flops and seven SRAM macros (the
requirements estimated about 38,000 cells), with ``clk_core`` at 80 MHz and ``clk_conv`` at 16 MHz. What is seen at the ports and registers is in the interface document
(Moire-DPD interface). This document is the specification of everything behind them.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``moire_tx``
   * - ECO configuration
     - ``moire_tx_eco``
   * - Clocks
     - ``clk_core`` (12.5 ns), ``clk_conv`` (62.5 ns), asynchronous to each other
   * - Resets
     - ``rst_core_n``, ``rst_conv_n``
   * - Modes
     - ``func``, ``shift`` (both clocks at 25 MHz, ``scan_en`` = 1, ``test_mode`` = 1)
   * - Sizing parameter
     - ``LANES``, correlation lanes, 1 to 4

Units and data flow
-------------------

One OFDM symbol lasts 40 us in both bandwidths, which is 3,200 core cycles, and the converter takes one
sample every five core cycles. Samples are 16-bit I and Q (Q1.15, one 32-bit word, I in the upper half)
from the mapper to the predistorter, and 12-bit at the converter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memory
   * - ``ingress``
     - packet parser, register file, read engine with a four-entry request queue, PPDU control and abort
     -
   * - ``mapper``
     - STF and LTF from stored tone values, SIG and data tones from coded bits, pilots, tone placement
     -
   * - ``ifft``
     - 32/64-point radix-2 IFFT with one butterfly, cyclic prefix on readout
     - F, ``sram_256x32``
   * - ``shaper``
     - symbol windowing, then three (2 MHz) or four (1 MHz) halfband x2 stages to 16 Msps
     -
   * - ``dpd``
     - table index, four-tap delay line, four table reads in one cycle, one complex multiply-accumulate
     - T0 to T3, ``sram_256x32``
   * - ``conv_fifo``
     - asynchronous FIFO to the converter domain, prefill, DAC registers
     - flops
   * - ``obs_fifo``
     - capture window in the converter domain, asynchronous FIFO to the core
     - flops
   * - ``adapt``
     - capture, basis, ``LANES`` complex correlation lanes, 168-word clock-gated accumulator bank, expansion
     - CX and CY, ``sram_512x32``

The wrappers are ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The planned size is the synthesized netlist of run 14, before scan replacement, the tree and repair. The
table below is written by ``scripts/unit_sizes.py`` from that run's synthesis statistics. The accumulator
bank's 7,750 flops (6,720 word bits, 720 group read registers and 180 one-hot selects), the split-product
pipelines that 80 MHz needs at the slow corner and the Booth trees account for the difference from the
requirements' estimate of about 38,000 cells. Neither padding nor cutting function is planned.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - SRAMs
   * - ``ingress``
     - 6,126
     - 1,049
     - 0
   * - ``mapper``
     - 2,336
     - 359
     - 0
   * - ``ifft``
     - 9,646
     - 821
     - 1
   * - ``shaper``
     - 8,423
     - 1,240
     - 0
   * - ``dpd``
     - 10,943
     - 1,340
     - 4
   * - ``conv_fifo``
     - 1,525
     - 510
     - 0
   * - ``obs_fifo``
     - 1,068
     - 271
     - 0
   * - ``adapt``
     - 46,784
     - 9,420
     - 2
   * - ``top``
     - 187
     - 8
     - 0
   * - Total
     - 87,038
     - 15,018
     - 7

Mapper
~~~~~~

Tone k (k = -N/2 .. N/2-1) is IFFT bin k for k >= 0 and bin N+k for k < 0. The 2 MHz symbol has N = 64 with
tones -28..28 in use, pilots on -21, -7, 7 and 21, and 52 data tones. The 1 MHz symbol has N = 32 with tones
-13..13 in use, pilots on -7 and 7, and 24 data tones. DC and the guard tones are 0. Data symbols d_0,
d_1 ... go onto the data tones in increasing order of k.

A PPDU is STF, LTF, SIG and data symbols. At 2 MHz there are 2 STF, 2 LTF and 2 SIG symbols, at 1 MHz 4, 4
and 6. SIG and data symbols take their bits from the encoder stream.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bits per tone
     - Step K (value = level x K)
   * - BPSK
     - 1
     - 16384
   * - QPSK
     - 2
     - 11585
   * - 16-QAM
     - 4
     - 5181
   * - 64-QAM
     - 6
     - 2528
   * - 256-QAM
     - 8
     - 1257

Each tone takes its bits in stream order. BPSK sets I = (2b - 1) K and Q = 0. For the other modulations the
first half of the bits gives I and the second half Q. Within a half, the first bit is the most significant
bit of a Gray code g, and the level is 2 * gray_to_binary(g) - (M - 1) for M levels per axis. MCS10 takes 12
bits c_0..c_11 and maps them as BPSK onto data tones 0..11, then maps c_i XOR m_i onto data tones 12..23,
with m = 1,0,0,0,0,1,0,1,0,1,1,1.

Pilots are real, 16384 times the base value times the polarity p_n, where n counts SIG and data symbols from
the first SIG symbol. STF and LTF symbols carry no pilots. The base values are 1, 1, 1, -1 on tones -21, -7, 7, 21 (2 MHz) and 1, -1 on tones -7, 7 (1 MHz).
p_n = 1 - 2 b_n, where b_n is the n-th output of the scrambler x^7 + x^4 + 1 started at all ones (output
x7 XOR x4, shifted into x1), so p starts 1, 1, 1, 1, -1, -1, -1, 1.

STF tones are (1 + j) s_k 23170 on tones -24, -20 .. 24 at 2 MHz and -12, -8 .. 12 at 1 MHz, with

.. list-table::
   :header-rows: 1

   * - k
     - -24
     - -20
     - -16
     - -12
     - -8
     - -4
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
   * - s_k
     - 1
     - -1
     - 1
     - -1
     - -1
     - 1
     - -1
     - -1
     - 1
     - 1
     - 1
     - 1

LTF tones are real, 16384 times l_k on every used tone but DC, where l_k for k = -28..-1 is
1,1,1,1,-1,-1,1,1,-1,1,-1,1,1,1,1,1,1,-1,-1,1,1,-1,1,-1,1,1,1,1 and for k = 1..28 is
1,-1,-1,1,1,-1,1,-1,1,-1,-1,-1,-1,-1,1,1,-1,-1,1,-1,1,-1,1,1,1,1,-1,-1. The 1 MHz LTF takes the same values on
tones -13..13.

The mapper writes all N bins of a symbol to the IFFT in bin order 0..N-1.

The mapper's PPDU state (symbol kind and index, bin, tone count, scrambler, the PPDU's parameters and the
active flag) and its bit count, 57 registers, have a clock gate of their own (``u_sequence_gate``). They change
only on an abort, on ``ppdu_start`` or while a PPDU is active, so the gate is open in those cycles and in reset
and for the first edge after it. ``m1_valid`` and ``tone_valid`` stay on the free clock, because the output
stage drains after the PPDU's last symbol and follows ``tone_ready``. The assertion ``sequence_gate`` in the
mapper checks that no register behind the closed gate would have taken a new value.

IFFT
~~~~

The IFFT is radix-2 decimation in frequency, in place, with natural-order input and bit-reversed output. For
stage s = 0 .. log2(N) - 1, with h = N >> (s + 1), each butterfly on bins i and i + h, where j = i mod h, is

- a' = sat16((a + b) >>> 1) for each component
- d = a - b (17 bits), w = W_N(j << s)
- b' = sat16((d_re w_re - d_im w_im + 2^15) >>> 16) and sat16((d_re w_im + d_im w_re + 2^15) >>> 16)

W_N(m) = floor(32767 cos(2 pi m / N) + 0.5) + j floor(32767 sin(2 pi m / N) + 0.5). The output is
x[n] = X[bitrev(n)], about (1/N) of the inverse DFT. A symbol is read out as x[N - N/4 .. N - 1] (cyclic
prefix) followed by x[0 .. N - 1], so 80 samples at 2 MHz and 40 at 1 MHz. Every STF, LTF, SIG and data
symbol carries the same quarter-length prefix.

Macro F holds four 64-word regions used in rotation. Each butterfly takes two reads and two writes on port 0,
so a 64-point symbol needs 64 fill, 768 compute and 80 readout accesses, and a 32-point symbol 32, 320 and
40, within the 3,200 cycles of a symbol. Readout has priority at the port, then compute, then fill.

The IFFT's control, 71 registers, has a clock gate of its own (``u_control_gate``): the region pointers, widths
and final flags, the fill bin and readout position, the butterfly sequence with its slots and pipeline valid
bits, the read tags and the port's chip and write selects. It is open whenever the datapath gate is (a tone
is offered, a region is filled but not yet read out, a fill is under way, the port is selected or a read is
arriving) and on an abort, which resets the pointers and slots, and in reset and for the first edge after
it. The sample output stays on the free clock, because it follows ``sample_ready``, and so do the readout
flags (``presented_flags``, ``arriving_flags``), which load in every cycle from the readout position that an
abort moves. The
assertion ``control_gate`` in the IFFT checks that no register behind the closed gate would have taken a new
value.

Shaper
~~~~~~

Windowing replaces the first prefix sample of each symbol by (s_0 + p) >>> 1 per component, where p is
the IFFT output x[0] of the previous symbol of the PPDU before windowing, or 0 for the first symbol.

Each halfband stage doubles the rate of a sequence x[0..L-1], which is taken as 0 outside that range, into
y[0..2L-1], with y[2n] = x[n] and

    y[2n+1] = sat16((150 (x[n] + x[n+1]) - 25 (x[n-1] + x[n+2]) + 3 (x[n-2] + x[n+3]) + 128) >>> 8)

per component. These are the odd taps of the 11-tap halfband filter (3, 0, -25, 0, 150, 256, 150, 0, -25, 0,
3) / 256, and the constants are built from shifts and adds. The 2 MHz PPDU passes three stages and the
1 MHz PPDU four, so either gives 640 samples a symbol at 16 Msps.

Once the first output sample is ready, the shaper gives one sample every five core cycles, without a gap,
until the PPDU's last sample. A base sample that the IFFT has not read out in time is an underrun, which
aborts the PPDU. The shaper does not start a PPDU while an expansion is running. Its state is cleared at the
start of every PPDU.

The shaper's control, 62 registers, has a clock gate of its own (``u_control_gate``): the stage control of all
four stages, the filter engine's valid bits and stage tags, the base sample position, and the PPDU's active
flag, width, output slot and start flag. These change only at a PPDU's start, on an abort, while the PPDU is
active, or while a filter request, result or stage tag is still moving after the PPDU has ended. An abort
clears the engine's valid bits but not its tags, which shift out to 0 over the next three cycles, so the gate
stays open while any tag is not 0. It is also open in reset and for the first edge after it. The four output
strobes (``shaped_valid``, ``shaped_first``, ``shaped_last``, ``underrun``) stay on the free clock, because
each falls in the cycle after it rises. The assertion ``control_gate`` in the shaper checks that no register
behind the closed gate would have taken a new value.

Predistorter
~~~~~~~~~~~~

For each shaped sample x(n):

- p(n) = x_re^2 + x_im^2 (32-bit unsigned, Q2.30), index(n) = min(255, p(n) >> DPD_SHIFT)
- G_q = T_q[index(n - q)] for q = 0..3, each a word {real, imaginary} in Q2.14
- y(n) = sat16((A + 2^13) >>> 14) per component, where A_re = sum over q of (G_re x_re - G_im x_im) and
  A_im = sum over q of (G_re x_im + G_im x_re), with x = x(n - q)

x(n - q) and index(n - q) are 0 before the PPDU's first sample, because the tap line is cleared at every PPDU
start. The predistorter is in bypass (y = x) unless ``DPD_EN`` is set and a coefficient set has been
expanded. Both, and ``DPD_SHIFT``, are taken at the PPDU's first sample and held for the PPDU. Bypass has the
same latency as the table path.

The latency from a shaped sample to its write into ``conv_fifo`` is fixed at ``DPD_LATENCY`` core cycles,
at most 16, because capture aligns feedback to it by a fixed offset. An assertion in the RTL holds every
output strobe to its input strobe ``DPD_LATENCY`` cycles earlier. The four tables are read in the same cycle,
each at the index of its own delayed sample. Their outputs are registered at the pins, and the gains of T0 and
T3 pass one more register stage. The complex multiply-accumulate runs over four of the five cycles of a
sample. The table clocks are stopped unless a PPDU uses them or an expansion writes them.

Converter crossing
~~~~~~~~~~~~~~~~~~

A predistorter sample y is rounded to 12 bits (add 8, shift right by 4, saturate) and written into
``conv_fifo`` as ``{first, last, capture, i[11:0], q[11:0]}``. ``first`` and ``last`` mark the PPDU's first
and last samples, and ``capture`` is set on the first word when this PPDU is captured. The FIFO holds 16
words with Gray-coded pointers through two-flop synchronizers.

The converter side waits for a word with ``first`` at the head and at least 8 words in the FIFO, then gives one
word each ``clk_conv`` cycle with ``dac_valid`` high, and drops ``dac_valid`` after the word with ``last``.
Words without ``first`` that reach the head while it waits are dropped. An empty FIFO before the ``last`` word
is an underflow: ``dac_valid`` falls and a toggle crosses to the core, which aborts the PPDU and sets
``FIFO_FAULT``. A write into a full FIFO is an overflow, with the same outcome. Both can only follow a clock
fault, because the integration notes require both clocks from one reference, locked at exactly 5:1.

An abort in the core crosses the other way as a toggle and flushes the aborted PPDU's words from the FIFO, so
that a PPDU aborted before its prefill cannot be joined to the next one. ``dac_valid`` then falls within about
three converter cycles, and no underflow is reported. A PPDU that has written all its words before the next
PPDU's abort goes to the DAC whole, and an abort whose PPDU wrote no word into the FIFO needs no flush. The core
changes the toggle only after the converter side's acknowledgement of the previous change has come back through
a synchronizer, and aborts that come while a flush request is outstanding are merged into one more request, sent
when the acknowledgement returns. Every abort that needs a flush therefore reaches the converter side, however
close together the aborts come (a payload length error followed one cycle later by a refused header, for
example).

Feedback capture
~~~~~~~~~~~~~~~~

The converter side counts DAC samples from m = 0 at the PPDU's first sample. Observation sample m is the value
on ``obs_i`` and ``obs_q`` at the ``clk_conv`` edge that ends the cycle in which DAC sample m is presented.
After the PPDU's last sample the count goes on, one sample per ``clk_conv`` cycle, until the window ends or a
new PPDU's first sample ends it.
If the first word carried ``capture``, the 512 observation samples m = CAPTURE_START + LOOP_DELAY .. +511 are
pushed into ``obs_fifo`` (8 words) as ``{first, valid, i[11:0], q[11:0]}``, where ``valid`` is ``obs_valid``
and ``first`` marks the first of the 512. A new PPDU's first sample restarts the count and ends any window
still open. ``CAPTURE_START`` and ``LOOP_DELAY`` are held static while a capture is armed or running, so the
converter side reads them as static values.

The core side writes predistorter samples n = CAPTURE_START .. +511 of a captured PPDU into CX, and the obs_fifo
words from a ``first`` word onward into CY, both from address 0. The capture completes when both hold 512
samples. It is cancelled (``CAPTURE_CANCEL``, disarmed) when the PPDU is aborted, when a feedback word has
``valid`` low, when the PPDU ends before sample CAPTURE_START + 511, or when the core sees a converter reset
while it runs, even after the PPDU has ended. An armed capture that has not started stays armed across a
converter reset outside a PPDU. A capture is taken from a PPDU only if it was armed before the PPDU's first
sample and no correlation is running.

Adaptation engine
~~~~~~~~~~~~~~~~~

For feedback sample y(n) from CY, with p = y_re^2 + y_im^2 and m = min(32767, p >> BASIS_SHIFT):

- phi_{0,1}(n) = y(n)
- phi_{0,3}(n) = sat16((y(n) m + 2^14) >>> 15) per component
- phi_{0,5}(n) = sat16((phi_{0,3}(n) m + 2^14) >>> 15) per component
- phi_{q,k}(n) = phi_{0,k}(n - q), held in a shift register

Basis index b = 3q + k' with k' = 0, 1, 2 for k = 1, 3, 5. z(n) is CX word n. Samples n = 0, 1 and 2 only load
the shift register, and n = 3..511 (509 samples) accumulate, so no term uses a sample from outside the capture.

For each sample the 90 terms t are taken in order, term t on lane t mod ``LANES`` in cycle t div ``LANES``, so
a sample takes ceil(90 / ``LANES``) cycles. Terms 0 to 77 are conj(phi_i) phi_j for i <= j in row order, and
terms 78 to 89 are conj(phi_i) z. Each real or imaginary part, a sum of two 16x16 products, is rounded to 31
bits as sat31((s + 1) >>> 1) and added into its 40-bit accumulator. The first accumulating sample writes the
product in place of the sum, which clears the previous terms. Diagonal terms keep only the real part, so the
bank holds 12 + 2 x 78 = 168 words of 40 bits, each behind its own clock gate. 509 products of at most 2^30 fit
40 bits, so no sum overflows.

Each lane reads the low 20 bits of its term's real and imaginary words in the join stage and the high 20 bits
in the sum stage, and the new word is written from the low stage. The lane read is registered twice inside the
bank, because a select decoded from a step register and a 90-way AND-OR across the bank did not fit one cycle
once routed. The steps are split into groups of 10 (9 groups at one lane), and each group has its own one-hot
select registers for the low and the high read, placed beside its words. A group's AND-OR is registered, and
the OR across the groups goes straight into the lane's read register. The selects are therefore loaded two
cycles ahead, the low one from the operand stage's step and the high one from the product stage's step, and the
data reach the lanes in the same cycles as before. The update time is unchanged.

The registered read adds 900 flops at one lane: 180 one-hot select bits (2 x 90) and 720 group register bits
(9 groups x 4 x 20). It adds 890, 780 and 1,006 flops at two, three and four lanes.

These registers have a clock gate of their own on the free clock (``lane_read_gate``), open while a term is in
the operand, product or join stage and the engine's gate is open. A select loads at the end of the stage that
presents its step, and a group register one cycle later, so the gate gives every load that a term uses. Through
captures, expansions and the four basis-only samples of a correlation the registers hold. A register held at
an edge where it would have changed on the engine's clock is never read before it loads again: a term reads
the low select in its product stage, the high select and the low group registers in its join stage and the high
group registers in its sum stage, and each of these loads at the end of the stage before, where the gate is
open. An assertion in the bank checks exactly this, and the bank's unit test makes it fire with the gate
closing one cycle early.

There is no bypass from the write to the read. A word is written four cycles after its low read was started,
and its next read starts ceil(90 / ``LANES``) cycles after the last one, which is 90 cycles at one lane and 23
at four. The next read's one-hot and group registers therefore take the word long after the write lands.
Any spacing of four steps or more would do. An assertion in the bank fails if a word is written while a read
of it sits in its one-hot or group register, and the bank's unit test makes it fail with a spacing of three.

A correlation starts on ``COMMAND`` bit 2, or when a capture completes with ``AUTO_CORR`` set. It then waits
while an expansion or a capture runs and while the read queue holds an accumulator read. It ends with
the terms ready after 509 x ceil(90 / ``LANES``) cycles plus 70 (the basis of samples 0 to 3 and the lane
pipeline). A new PPDU's first sample cancels a capture still running, because the converter side closes its
window there.

Expansion evaluates the gain polynomial at the centre of every table bin. For tap q and entry e, with
r = (2e + 1) << 6 (Q1.15, the bin centre on the table's own scale) and a_k = ``COEF[3q + k']``, per component:

- s = sat16(a_3 + rnd(r a_5))
- g = sat16(a_1 + rnd(r s)), where rnd(v) = (v + 2^14) >>> 15

T_q[e] = {g_re, g_im}. Firmware scales a_3 and a_5 by the table's range and its square, since r runs over
[0, 1) of the range that ``DPD_SHIFT`` sets. Expansion uses the four multipliers of lane 0, four real
products an entry and tap, and writes one table word a cycle through the predistorter's table port, so it
takes 1,024 cycles plus a short pipeline for any ``LANES``. It sets the tables valid when it ends.

An expand command waits while a correlation runs and while the PPDU window is open, from a PPDU header's
acceptance to its last predistorter sample. If an expansion is running when a header is accepted, the
shaper holds the PPDU's first sample until it ends. No table write therefore falls inside a predistorter
window, and a new coefficient set delays a PPDU by at most one expansion.

Ingress
~~~~~~~

Ingress parses packets as the interface document gives them, from a two-word input buffer. A PPDU header waits in
the buffer until the previous PPDU's window has closed, and is accepted when it leaves the buffer. A read request
goes into the four-entry queue of the read engine, which sends the response under ``sts_ready``, so ``enc_ready``
never depends on ``sts_ready``. A read keeps its queue entry until its word with ``sts_last`` has been
transferred. Register and accumulator reads have a fixed latency of two cycles. During a PPDU payload
``enc_ready`` follows the mapper. Packets are taken in stream order, so the words that follow a payload wait
until the mapper has taken its last payload words, which can be a symbol or more. After a core reset, and after a
malformed header, ingress discards words up to and including the next ``enc_last``, and the first status word
after a core reset is the reset marker.

An abort is a one-cycle pulse that clears the mapper, IFFT, shaper and predistorter, cancels any capture and
makes ingress discard to the end of the PPDU's payload. It follows a converter reset seen in the core or a FIFO
fault while a PPDU is in flight, a shaper underrun, or a payload whose ``enc_last`` is early or missing. A PPDU
is in flight from its header's acceptance until its last sample has been presented on the DAC, which the
converter side reports to the core through a synchronizer. Its window closes earlier, at its last predistorter
sample. A PPDU header accepted while the core sees the converter reset is aborted at once and its payload
discarded.

The read engine has a clock gate of its own on the free clock (``u_engine_gate``), so that its 392 queue,
issue, read-stage and output registers stop while no read is in progress. Only the queue's valid and issued
bits, its pointers and the two marker flags stay on the free clock. The gate is open in any cycle in which one of these holds:

- a read request is presented (``request_valid``), so that the queue entry loads in the same cycle,
- the reset marker is still to be issued (``marker_pending``, which is set in reset, so the gate is also open
  for the reset values to load),
- the queue holds a request,
- a word is in the issue stage or in either read stage,
- the output buffer holds a word.

Every register behind the gate loads only in such a cycle, and the assertion ``engine_gate`` in the read engine
checks at every edge of the free clock that no register behind a closed gate would have taken a new value.
The status stream's timing is unchanged.

The parser's held fields have a gate of their own as well (``u_parser_gate``): the two input buffer entries,
the payload length counters, the PPDU fields sent to the mapper, and the write pointer, address and data, 167
registers in all. Each of them loads only when a word is pushed into the input buffer or taken from it, so the
gate is open while a word is pushed (``enc_valid`` and ``enc_ready``) or the buffer holds one, and in reset and
for the first edge after it. The parser state, the buffer count and pointers, ``enc_ready``, the strobes, the
PPDU window and abort flags and the event flags stay on the free clock. The assertion ``parser_gate`` in
ingress checks these registers in the same way. The register file's gate takes the same reset flop as the
parser's gate.

Unit boundaries
---------------

All signals are active high and synchronous to ``clk_core`` unless named otherwise. ``abort`` reaches every
datapath unit. Streams use valid and ready, and a strobe is a one-cycle pulse.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ingress
     - mapper
     - ``ppdu_start`` strobe with ``ppdu_wide`` (1 = 2 MHz), ``ppdu_mcs[3:0]``, ``ppdu_symbols[11:0]``;
       stream ``coded_valid``, ``coded_ready``, ``coded_data[31:0]`` (the SIG and data words)
   * - mapper
     - ifft
     - stream ``tone_valid``, ``tone_ready``, ``tone_data[31:0]``, ``tone_last`` (bin N-1), ``tone_final``
       (with ``tone_last`` on the PPDU's last symbol), ``tone_wide``
   * - ifft
     - shaper
     - stream ``sample_valid``, ``sample_ready``, ``sample_data[31:0]``, ``sample_symbol`` (first prefix sample
       of a symbol), ``sample_final`` (PPDU's last sample), ``sample_wide``
   * - shaper
     - dpd
     - strobe ``shaped_valid`` every five cycles with ``shaped_data[31:0]``, ``shaped_first``,
       ``shaped_last``; ``underrun`` strobe to ingress; ``hold`` in from adapt (expansion busy)
   * - dpd
     - conv_fifo, adapt, ingress
     - strobe ``pd_valid`` with ``pd_data[31:0]``, ``pd_first``, ``pd_last``; ``ppdu_done`` is ``pd_valid`` and
       ``pd_last``
   * - adapt
     - dpd
     - ``table_write`` strobe with ``table_tap[1:0]``, ``table_address[7:0]``, ``table_data[31:0]``;
       ``tables_valid``
   * - adapt
     - top
     - ``capture_take``, the ``capture`` bit of a first word
   * - conv_fifo
     - obs_fifo
     - ``capture_begin`` strobe (``clk_conv``) at the first DAC sample of a captured PPDU
   * - obs_fifo
     - adapt
     - ``obs_word_valid`` strobe with ``obs_word[25:0]``
   * - ingress
     - adapt
     - ``cmd_arm``, ``cmd_expand``, ``cmd_correlate`` strobes; ``auto_corr``, ``basis_shift[4:0]``,
       ``capture_start[15:0]``, ``coef[383:0]`` (coefficient b in bits 32b+31:32b); ``term_reads_pending``;
       ``ppdu_window``; ``term_address[8:0]`` (4t + part) with ``term_data[31:0]`` two cycles later
   * - conv_fifo
     - ingress
     - ``fifo_fault`` strobe (overflow, or an underflow seen in the core)

Clocks, resets and gating
-------------------------

Both clocks come from the SoC and are timed as unrelated. They cross only through ``conv_fifo``, ``obs_fifo``
and ``sync_2ff`` synchronizers, each bounded by ``set_max_delay`` of one core period with the hold check
removed. ``LOOP_DELAY`` and ``CAPTURE_START`` reach the converter domain as static values.

Each reset asserts asynchronously only in its own domain and is released there through ``reset_sync``. The
other domain takes it through ``sync_2ff``, for assertion and release alike, and uses it as a synchronous
clear of its side of both FIFOs. The core thereby sees a converter reset within three core cycles, and the
converter side sees a core reset within three converter cycles. In those three converter cycles it may still
present words from the FIFO storage, after which ``dac_valid`` falls. The minimum reset length, 8 converter
cycles (500 ns), covers the synchronizer in the other domain (3 cycles), the release synchronizer (2 cycles)
and the predistorter pipeline (16 core cycles, about 3 converter cycles).

In ``shift`` mode ``test_mode`` bypasses both reset synchronizers, so scan controls every reset pin.

Every unit has coarse clock gates (``clock_gate``, ``sky130_fd_sc_hd__sdlclkp`` with its test enable on
``scan_en``) on its datapath, and only small control stays on the free clock. In idle (no PPDU, no adaptation,
both clocks running) only the trunk, the gates' clock pins and 160 registers toggle: the synchronizers and
reset release, the FIFO pointers, the parser's and read queue's control, the register file's event flags and
strobes, and the units' small control. The read engine, the parser's held fields and the control of the
mapper, shaper and IFFT have gates of their own that close in idle. The register file has its own gate, opened
on a write. The
accumulator bank has one gate per word and one for its lane read registers, and the basis delay line has its own
gate. The converter domain has one gate for the DAC and feedback registers.

Every gate takes the free clock of its domain, so that no register's clock passes two gates. The bank's word
gates and the delay-line gate therefore sit beside the adaptation gate, with its enable ANDed into their own.
Both latches take their enables in the same low phase, so the registers see exactly the edges that they had
below the adaptation gate.

Clock tree
~~~~~~~~~~

Every ``clk_core`` register and SRAM clock pin is built to one insertion delay, at most 5.0 ns at ss on
sign-off's extraction, with 0.6 ns of skew at every corner (aim 0.45 ns) and at most 150 ps of clock transition
at the registers at tt. Release 1.3 keeps 0.05 ns and 5 ps of these limits in hand on the ECO database (4.95 ns
and 145 ps). In release 1.2 the kit-update ECO added 0.154 ns to the latest sink and 11.45 ps to the worst
register clock transition (run 25), so the frozen layout aims at 4.78 ns and 132 ps on sign-off's extraction.

The tree stage works on placement parasitics, which read most branches 0.25 to 0.35 ns later than sign-off's
extraction, because the estimate takes every clock wire at met3's capacitance. The padded bank words read only
0.02 to 0.10 ns later, since their delay lies in pads and short nets (record 26), and padded up to the clock's
reference they were release 1.2's latest sinks. The tree stage therefore balances the word branches between
4.45 and 4.80 ns at ss, and every other branch to 0.35 ns under the clock's reference. The ECO's added
capacitance costs long nets more, up to 0.20 ns on the ingress register file, the IFFT and the predistorter in
run 25. These are then the latest sinks, forecast at about 4.75 ns on the frozen layout and 4.94 ns after the
ECO (record 26).

The reference is never taken above 5.00 ns at ss, so that an unpadded branch, which extraction reads 0.25 to
0.35 ns earlier, stays at about 4.95 ns after the ECO. A branch that is over 5.00 ns before padding cannot be
brought down by a pad and is named in the tree stage's log. With regions of at most 200 sinks the tree stage
read 4.357 to 4.961 ns on run 28's placement and 4.354 to 5.079 ns on run 25's (record 26). On run 25's the
adaptation gate's branch stays over the aim, because the builder put its gate behind a trunk leaf on a trunk
net of 0.41 pF, and the tree stage has no control yet for a branch that the trunk makes late.

The post-route round first resizes the clkbuf_8 or smaller buffers over the latest sinks to clkbuf_16 where that
brings the latest arrival down, and then lifts the short sinks, the shortest first, with at most 20 buffers,
each listed in its log: each buffer goes on the highest net of the short sink's branch below which every sink
stays 0.03 ns under the latest arrival, so that one buffer lifts a whole short subtree, and never beside a pad
or another lift. It aims at 0.40 ns, the aim less the 0.05 ns that the kit-update ECO added in release 1.1.
On run 23's base layout (record 23) that took the skew at ss from 0.683 ns to 0.428 ns with two resizes and
20 buffers, where lifting leaf by leaf with the same 20 buffers reached 0.567 ns. ``clk_conv``
has its own, shorter tree (2.3 to 2.8 ns at ss in the trials).

Release 1.1's tree was 8.1 to 8.6 ns long. Its report before padding (run 21) shows why: the nested
adaptation branch (port, adaptation gate, a tree over its 2,173 registers and 169 word gates, a word gate and
the word's own tree) was the deepest, and the tree builder balanced every other gate against it with chains of
up to ten delay buffers on the trunk (2.5 ns in front of the mapper's gate). Padding then brought every branch
to the latest sink. One gate level, and a builder that adds no delay buffers (``-no_insertion_delay``), take
both away.

Each branch is built as the same sequence of stages. The table gives the slow-corner arrival after each stage
in the trial on run 21's placement (record 23), the latest branch first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival at ss (ns)
   * - Port buffer at the north pin
     - ``clkbuf_16``
     - 0.56
   * - Trunk root at the centre of the sinks
     - ``clkbuf_16``
     - 1.16
   * - Three trunk levels of the builder's H-tree
     - ``clkbuf_16``
     - 2.1 to 2.7
   * - Trunk leaf, a few gates or region roots within 200 um
     - ``clkbuf_4`` or ``clkbuf_8``
     - 3.0 to 3.3
   * - Clock gate at the centre of its registers, or a free region's root
     - ``sdlclkp_2`` or ``sdlclkp_4``; ``clkbuf_4``
     - 3.4 to 3.7
   * - Branch root and one to three levels
     - ``clkbuf_16``
     - 3.9 to 4.6
   * - Leaf, 5 to 20 registers within 50 um
     - ``clkbuf_8``, ``clkbuf_16`` where the slew needs it
     - 4.5 to 5.0

The deepest branches are the largest regions: the adaptation engine's (up to 271 registers), the MAC, the IFFT
datapath and the shaper datapath, which need three levels below their gate. The fast corner keeps the same
order, at about 0.36 times the slow corner's delays (1.5 to 1.8 ns), and the typical corner about 0.55 times
(2.5 to 2.8 ns, scaled from run 21's ratio of typical to slow insertion).

Regions
  The free registers (ingress, crossing control, synchronizers), and the registers of every gate with 60 sinks
  or more, are cut into regions of at most 200 sinks within 800 um, by halves at the median of the longer side.
  A group under 32 sinks is not cut further. Each free region gets a root buffer on the trunk. Each gate is
  cloned once for each region, every clone on the gate's clock, enable and test enable, and each gate or clone
  is placed at the centre of its registers, so that its output drives only the branch root beside it. A gate
  with more than 100 registers is an ``sdlclkp_4``. In the trial, with regions of up to 400 sinks, the
  adaptation gate became 17 gates, the MAC gate 5, the IFFT and table gates 4 each, and 906 free registers fell
  into 16 regions. At 400 sinks the MAC (366 sinks) and the ingress register file's regions (211) were the latest
  branches that no pad reached on release 1.2's placement, 5.039 and 5.118 ns at ss, because the builder drove
  12 to 16 leaf drivers over up to 500 um from one ``clkbuf_16``. At 200 sinks they read 4.807 and 4.795 ns, with
  5 to 6 more clones (record 26).

Balance
  Branches differ in depth by their size, so a short branch gets at most two pads in series after its gate (in
  front of it where the gate's enable has less than 0.8 ns of slack), in front of its region root for a free
  region, or in front of a short leaf's driver. A pad is a ``clkbuf_2`` (about 0.3 ns at ss), or a ``clkbuf_1``
  where two ``clkbuf_2`` fall short. A branch is padded only if its earliest sink lies more than 0.35 ns under
  the reference, the latest sink of the clock but for its last half percent, and only as far as its own latest
  sink stays under the reference. The bank's word branches take 4.80 ns as their reference where the clock's is
  later. A pad after a gate stops with the gate in idle.

SRAM clock pins
  Each SRAM's clock pins are taken off before the tree is built and counted as sinks of their gate when the gate
  is cut into regions. Afterwards each SRAM gets a ``clkbuf_16`` leaf driver of its own beside its pins, on the
  net one level above its region's nearest register leaf, or on that leaf's own net where the level above is
  the gate. On a register leaf the capture memories' pins came 0.3 to 0.4 ns after the registers (run 23), and
  T0 lies about 400 um from the table gate's nearest leaf. Port 1 is disabled, but its ``clk1`` pin lies at the macro's far corner (about
  1,050 um from ``clk0`` on a capture memory), and the insertion-delay limit counts it. It gets a ``clkbuf_16``
  leaf driver of its own beside it, fed by a ``clkbuf_16`` beside the gate, so that its wire loads no branch root.
  Split off the ``clk0`` leaf onto the adaptation gate's branch root instead, that wire took the branch to
  5.200 ns in run 28.

Leaves
  The builder drives every leaf with a ``clkbuf_16``. Each leaf driver starts as a ``clkbuf_8`` and goes up a
  size only where its slowest sink is over 0.16 ns at ss on placement parasitics. Sign-off's extraction read a
  leaf at tt at up to 0.81 times that figure in run 25, worst on bank word leaves of 8 or 9 registers over
  460 um, so the limit keeps the registers under 130 ps at tt. A ``clkbuf_16`` leaf still over it is split. After the splits,
  the free branches' buffers and the trunk leaves are sized by their load, as they toggle in idle, and the
  leaves that this slows past the limit go up a size again.

Clock-network power
  On placement parasitics, with release 1.1's workload activity on the registers and each gate's own activity
  on its branch, the estimate reads run 21's frozen layout at 25.73 mW at tt against sign-off's 24.99 mW. The
  trial trees read 15.4 to 15.8 mW at full load (record 23), without release 1.1's 874 lift buffers, 1,175
  pads and 72 delay buffers. Idle may be at most 15% of full load. With full load about 9 mW lower, release
  1.1's idle figure (8.651 mW, standard cells) would already be 15.3% of it, so idle must fall by at least
  0.16 mW, and by more as the lane read's gate lowers full load too. The estimate for the clock network in idle
  is 5.66 mW for run 21 and 5.91 mW for trial t21, where the 168 word gates of the bank, now on the trunk, take
  0.37 mW. The trunk leaves and the free branches are therefore sized by their load, and the large groups of
  free registers in the ingress get gates of their own, so that they stop in idle.

Measured
  Release 1.2's frozen layout (record 25, sign-off's extraction) reads ``clk_core`` at 4.289 to 4.844 ns at ss,
  2.409 to 2.700 ns at tt and 1.585 to 1.780 ns at ff over every register and SRAM clock pin, so the typical
  and fast corners run at 0.56 and 0.37 times the slow one; skew is 0.490, 0.265 and 0.184 ns. ``clk_conv``
  reads 2.300 to 2.480 ns at ss. The clock network takes 13.93 mW of the block's 69.13 mW at tt at full load,
  and the standard cells take 4.939 mW in idle against 49.603 mW at full load (9.96%). The post-route round
  resized one leaf driver and added 20 buffers (record 25).


Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
     - Budget
   * - One converter sample
     - 5
     - 5 (``FIGURE sample_cycles`` at most 5.05)
   * - 64-point IFFT symbol (fill, compute, readout accesses)
     - 64 + 768 + 80 = 912
     - 3,200
   * - 32-point IFFT symbol
     - 32 + 320 + 40 = 392
     - 3,200
   * - One correlation update
     - 509 x ceil(90 / LANES): 45,810, 22,905, 15,270, 11,707 for 1 to 4 lanes
     - 46,080 / LANES + 800
   * - One expansion
     - 1,024 plus the pipeline (1,031)
     - outside the PPDU window
   * - Lead from the header to the first predistorter sample, 2 MHz
     - about 66 + 792 + 40 + 13
     - less than the expansion, so the shaper holds the PPDU
   * - Lead, 1 MHz
     - about 433 + 13
     - less than the expansion, so the shaper holds the PPDU

The lead was first taken as 900 cycles against an expansion of 600, which holds for neither bandwidth once the
table port writes one word a cycle. The hold in the shaper makes the order safe for every bandwidth and lane
count, at the cost of delaying a PPDU that follows a coefficient set by up to one expansion.

Timing budget
-------------

At ss, 1.60 V, 100 C, a 12.5 ns cycle leaves about 10.5 ns of logic after 0.4 ns of uncertainty, 5% OCV,
clock-to-output, setup and the scan mux. A full adder or a mux4 takes about 1.2 ns there, so a stage holds
about eight of them.

- Every 16x16 multiplier takes two pipeline stages or more, and each 40-bit accumulation is split into two
  registered 20-bit halves. Carry-save storage is not used, because it would double the 6,720-flop bank.
- SRAM read data arrive up to 0.58 ns after the falling edge (typical model at full load, derated 10%), which
  leaves about 4.5 ns. Every macro output goes straight into a register placed next to the pins, with at most
  one mux ahead of it, and addresses and controls come from registers near the macro. A ``dout0`` net has
  27.6 fF at most, about 120 um of met3, so macro outputs are closed with a 12% capacitance margin for the ECO
  (24.6 fF). These figures rest on a typical-only model and are estimates.
- The SRAMs' setup and hold requirements (0.103 ns and -0.056 ns on every input) also come from the typical
  view. At the first entry of their tables (0.01 ns on both pins) the kit's flops (``dfxtp``, ``dfrtp``,
  ``sdfxtp``, ``sdfrtp``) need 1.88 to 2.52 times their typical setup at ss, and at ff their hold lies at 0.52
  to 0.74 times the typical. The SDC therefore derates the macros' setup checks by 2.6 at every corner (0.268
  ns). A negative hold requirement is made harder only by a factor under 1, which sign-off's constraint check
  reads as an easier derate, so the hold margin is stated instead: scaled by 0.74 the requirement would rise by
  0.015 ns, and even a hold requirement of zero would take 0.056 ns, while the worst hold slack at an SRAM input
  at ff on sign-off's extraction was 0.145 ns on release 1.2's frozen layout and 0.136 ns on its ECO database
  (``csb0`` of the IFFT memory, read on run 25's databases). With the setup derate the worst SRAM input setup slack at ss was
  7.40 and 7.20 ns there.
- The resizer does not buffer a net that a macro drives, so every ``dout0`` pin drives one ``buf_4`` placed in
  the first row beyond its pin edge, and the wire to the register starts there. The buffer is added after
  global placement, before repair, and is kept by dont_touch and a fixed place. It costs the read path about
  0.2 ns at ss.
- The SRAM input pins carry a 0.04 ns transition limit that no cell meets. The flow uses a run-time copy of the
  Liberty without it, the SDC sets a maximum transition, and the pins are listed as macro pins with that reason.
- Placed timing at ss, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period (WNS
  no worse than -0.625 ns) before work moves past placement.

Floorplan
---------

The core is sized for a starting utilization of 45% (standard-cell plus macro area over core area). Five
256x32 macros (479.78 x 397.5 um) and two 512x32 macros (683.1 x 416.54 um) take 1.52 mm2. The first full
netlist had 0.70 mm2 of cells, about 0.79 mm2 once the flops take their scan versions, which gives a die of
2,761.38 x 1,945.76 um (5.37 mm2, 1.42:1) with the wide side north and south. The outline is fixed at RTL
freeze. Run 14's netlist, with the registered bank read, has 0.81 mm2 of cells before scan replacement and
starts at 45.3%.

::

   north:  scan/test    enc_*    clk_core rst_core_n    sts_*
   +-----------+-------------------------------------+-----------+
   | F   (MY)  | ingress, mapper, ifft logic, shaper |           |
   |-----------+                                     |           |
   |           |                                     +-----------+
   | CY (R180) |  basis, correlation lanes,          | CX  (MX)  |
   |           |  accumulator bank, expansion        |           |
   +-----+-----+------+-----------------------+------+-----+-----+
   | T0  | T1  |      | dpd, conv_fifo,       |      | T2  | T3  |
   |R180 |R180 |      | obs_fifo, clk_conv    |      | MX  | MX  |
   +-----+-----+------+-----------------------+------+-----+-----+
   south:      obs_*    clk_conv rst_conv_n    dac_*

- T0 to T3 sit flush with the south edge with their port-0 corners facing north. The predistorter sits in the
  centre gap with the converter FIFOs and the ``clk_conv`` logic, next to the converter pins.
- The channels between T0 and T1 and between T2 and T3 are about 100 um wide, with no placement blockage along
  the pin edges, so the read registers of T0 and T3 sit at their pins.
- CY (R180) and CX (MX) sit on the west and east edges above the tables, with their data pins facing north
  into open area and their control pins facing the correlation logic. F sits in the north-west corner beside
  the mapper and IFFT control.
- Macros are otherwise at least 60 um apart and flush with the core edge. Channels without pins get soft
  placement blockages. Each macro's top edge is kept about 0.8 um above a multiple of 6.9 um.
- The global router works on 6.9 um gcells and blocks the vertical tracks of every gcell row that a macro
  obstruction reaches into, apart from one track at each pin. The SRAM obstructions end 0.62 um below the top
  edge, so the gcell row over each north pin edge (about 6 um above the tables, CX and CY) is blocked. Rows are
  cut there, and no cell is placed in it. A top edge at most 0.62 um above a multiple of 6.9 um would leave no
  such row, but the macros keep the places that placement and the kit-update ECO start from.
- Signals route on met1 to met4. The SRAMs block met1 to met4, so all traffic goes through the channels.

Power grid and IR drop
----------------------

VDD and VSS have met1 followpin rails, the block's own met4 straps over the standard cells, and the SoC's met5
straps (3.2 um wide, one pair every 100 um, horizontal) across the whole block, including the macros, whose
met4 ring pins they contact. The met5 straps are the block's supply pins, fed only at their east and west ends
as the SoC feeds them.

With about 20 mW of standard-cell power and 3 mW for each SRAM (estimate), the block draws about 41 mW, 23 mA
at 1.8 V. Each of about 18 strap pairs carries 1.3 mA over 2,500 um of met5 (about 11 ohm from each end to
the middle), which drops about 4 mV at the middle. The rest of the 2% limit (36 mV) is left for met4, the vias
and the rails.

Current density
~~~~~~~~~~~~~~~

Every wire is held to its layer's average (DC) current limit in the technology LEF that the layout was made
with, the platform's for the frozen layout and the updated kit's for the ECO. Clock and signal wires are also
held to the RMS (AC) limit. Routing layers are limited per micron of width and cut layers per cut, as the
kit's LEF states them. li1 has no limit in the kit, so its worst figure is reported without a ratio.

- Supply nets take their currents from sign-off's IR analysis. A segment has the width of the special wire or
  SRAM ring pin under it. Each via row of the solver is one via array of the database, so a stacked via is
  checked once per cut layer, and an array's current is shared evenly by its cuts.
- Clock nets are every net from a clock port to the register and SRAM clock pins, gated or not, each with two
  transitions per period of its clock. Signal nets are the 200 that switch the most charge at the workload's
  activity. Each segment carries the charge of the capacitance beyond it, which is the Liberty pin capacitance
  plus the wire capacitance, scaled to the net's largest extracted total, at 1.95 V. The average current is
  that charge times the toggle rate. For the RMS current, each transition is a triangle of that charge lasting
  the driver's transition at ff over 0.6, because the Liberty measures transitions from 20% to 80% of the swing.
  Vias are held to the average limit per cut.

On release 1.2's layouts and sign-off output (run 25) the frozen layout passes, with its worst via4 array at
0.893 of the limit, the two-cut via from the met5 strap at y = 713.08 to the ring of CX beside the node at the
macro's centre height where the solver draws the whole macro current (7.4 mW in that analysis). The worst
clock wire is a met2 segment of the adaptation gate's root net at 0.710 of the RMS limit, and the worst signal
wire 0.228. Run 25's ECO read 1.145 at the same via, because its IR analysis took via4 cuts 65 times less
resistive than the frozen one (0.0058 against 0.38 ohm): the updated kit's technology LEF, which the ECO's
configuration reads, gave no cut resistance, so the database's layer estimate stood in. The kit update now
copies the kit's cut resistances into that LEF. Sign-off's power and IR analysis of run 25's ECO database
repeated with it reads the same via at 0.908, and clock and signal wires at 0.734 and 0.241. The ring's
1.74 um width leaves room for one column of cuts under the 3.2 um strap, so that array cannot grow.

Test
----

Full scan with ``sky130_fd_sc_hd__sdfxtp`` and ``sdfrtp`` flops, eight chains on ``clk_core`` and one on
``clk_conv``, stitched by placement. No chain mixes clocks or ends on a synchronizer's first stage. Clock gates
use their test enable. A scan shift simulation on the final netlist flushes every chain.

Hold and ECO margins
--------------------

The kit update bans the ``dlygate4sd`` and ``dlymetal6s`` delay families, the ``clkdlybuf4s`` clock delay
buffers and the drive-1 ``xor2``, ``xnor2``, ``xor3`` and ``mux4``, and raises met1 to met3 capacitance by 12%.
The allowed ``buf_1`` gives less than half the hold delay per area of ``dlygate4sd3_1``, so the frozen
hold-buffer area is held to 3.5% of cell area, which keeps it under the specification's 8% after the ECO.

Spare cells
-----------

The block carries islands of unused cells so that a change found after tape-out can be made in metal alone. A
typical late change is a flag or counter bit with its flop, its set and clear logic and its read path, a gate or
two in a control path, or hold buffers, and each island holds one such change. A new status bit with
clear-on-read, for example, takes a flop, a ``nand3`` for select, strobe and address match, a ``nor2`` and an
``a21oi`` for set and clear, and a ``mux2`` into the read path.

Island mix
  Every island has the 23 cells below. None of them is banned by the kit update, so the kit-update ECO leaves
  every spare as it is.

  .. list-table::
     :header-rows: 1

     * - Cell
       - Count
       - Use
     * - ``inv_2``
       - 2
       - inversion, polarity of a new term
     * - ``nand2_2``, ``nor2_2``
       - 2 each
       - set and clear terms, enables
     * - ``nand3_2``, ``nor3_2``
       - 1 each
       - a select, a strobe and an address match in one gate, such as the set term of a new status bit
     * - ``a21oi_2``, ``o21ai_2``
       - 1 each
       - a set/clear term or a priority select in one gate
     * - ``xor2_2``, ``xnor2_2``
       - 1 each
       - a counter bit, a compare
     * - ``mux2_2``
       - 1
       - a read-path select
     * - ``buf_1``
       - 2
       - hold buffers
     * - ``buf_4``
       - 1
       - fan-out and a long wire
     * - ``clkbuf_4``
       - 1
       - the clock branch of a used spare flop
     * - ``dfrtp_2``
       - 2
       - a flag or counter bit with an asynchronous reset, as the register file's flags have
     * - ``diode_2``
       - 2
       - antenna repair of the new wire to a spare input
     * - ``conb_1``
       - 2
       - the island's tie cells

  The logic cells have drive 2 because a change runs to its island and back. On the updated kit met2 and met3
  carry about 0.18 fF/um, and routes run about 1.25 times the Manhattan distance. At ss a ``nand2_2`` adds
  about 5.6 ps/fF (74 ps at 5.4 fF, 367 ps at 57.8 fF) where a ``nand2_1`` adds 9.5 ps/fF. The drive-1
  ``xor2``, ``xnor2`` and the ``mux4`` are banned, and ``mux2_2`` stands in for a select. ``buf_1`` is the hold
  buffer that the kit-update ECO repairs with after the delay families are banned. The flops are ``dfrtp_2``
  and not scan flops, so spares are off the scan chains. No diode can be added after tape-out, so each island
  keeps two for the new wires.

Reach and pitch
  A late change may spend 0.4 ns of its path at ss on wire. Out to a spare and back over a reach of 150 um is
  300 um, or about 68 fF routed, which costs about 0.38 ns with drive 2 and 0.64 ns with drive 1. Every
  standard cell outside the SRAM channels therefore lies within 150 um (Manhattan, centre to centre) of an
  island. Islands sit on a checkerboard lattice of pitch 140 um, the points (140 i, 140 j) with i + j even,
  whose Manhattan reach is exactly 140 um. The 10 um left of the reach takes a placed island's offset from its
  point (up to 10 um in a trial) and a new placement, which fills the lattice's holes: with a pitch of 150 um
  a cell of run 29's placement stood 149.7 um from its island. Over dense logic, where the 140 x 140 um tile
  round a point held 25% cell area or more in release 1.2's placement, the other colour is added too, which
  doubles the islands there. The islands cover the whole standard-cell area, since repair buffers and antenna
  diodes land where release 1.2's placement had no cell (run 29 put a buffer beside T1 335.7 um from an
  island). A point is kept where any of the core outside the macros lies within its reach, and where a point
  of that area outside the channels (on a 10 um grid) or a release 1.2 cell was still beyond 140 um, islands
  are added by a greedy cover. The list holds 179 islands, 56 of them on the second colour and 36 from the
  cover.
  The island list is generated once from release 1.2's placed database (``scripts/spare_islands.py``) and
  committed, and the spare check measures the reach on every layout.

SRAM channels
  A channel is the region between the facing edges of two macros less than 150 um apart: the 66 um strips
  between the tables and the capture memories, and the 100 um gaps between T0 and T1 and between T2 and T3. The
  channels carry the macros' pin traffic and take no island, and no island box lies within 10 um of a macro
  edge, which also keeps islands off the rows cut at the pin edges. Cells in a channel, mostly the tables'
  read registers, are reached from the islands at its mouths, within 800 um. A change there costs up to about
  2 ns of wire at ss with drive 2 (1,600 um out and back), or a ``buf_4`` on the way, and must take that from
  the path's slack.

Tie-off and clocks
  Every logic input and each diode goes to the LO output of the island's first tie cell. The flops take D and
  CLK from the second tie cell's LO and RESET_B from its HI, so their reset is held inactive. Outputs are left
  open. Each tie cell has one empty site on each side inside its island and island cells beyond, so no logic
  cell abuts it (fill may, which has no npc layer). The spare flops are not clocked: tied off, they load no
  tree and toggle nothing. A change that uses one takes the clock of the registers it works with, which for
  the register file's flags is the free clock and otherwise the unit's gated branch, so that the new bit sees
  the same edges. The wire starts on that branch one level above its leaves (3.9 to 4.6 ns at ss) and ends at
  the island's ``clkbuf_4``, which drives the flop, so that the flop lands inside the tree's window (4.29 to
  4.84 ns at ss in release 1.2) and the 0.6 ns skew limit holds. With the ``clkbuf_4`` beside the flop, CLK
  and D take almost no wire, and the long wire is the branch's new stub to the ``clkbuf_4`` input, which can
  break met3's side-area ratio and then takes one of the island's diodes (run 32: 624 against 400 on its first
  route, clean with the diode). The change is timed and checked for skew, insertion delay and antennas like
  any other.

Names and placement
  Spares are named ``spare_iNNN_CELL_K`` (``spare_i017_nand2_0``, ``spare_i017_tie_1``; the ``buf_1`` pair is
  ``holdbuf_0`` and ``holdbuf_1``), where NNN is the island's index in the list, and their tie nets
  ``spare_iNNN_tie0_lo``, ``spare_iNNN_tie1_lo`` and ``spare_iNNN_tie1_hi``. The flow adds them after the taps
  and the power grid and before global placement, packed in two rows at their lattice point, LOCKED, so that
  the placer, the tree and the repairs work round them. Islands in the accumulator bank's outline take only
  the rows between the bank's word rows, which ``bank_array.tcl`` fills afterwards. Every spare but the
  flops, and every tie net, is dont_touch from the start (a dont_touch flop stops the tree builder). The
  post-route round and the kit-update ECO make every spare dont_touch.

Checks and hand-off
  The spare check runs on the placed, frozen and ECO databases. It finds every island with exactly its mix
  and names, no banned cell, every spare input on its own island's tie net and every output open, both reaches,
  and, on the ECO database, every spare unchanged from the frozen layout. Sign-off judges the spares as they
  are, in equiv, rtl, structure, gatesim, lvs and the rest. The project's floorplan, scan and clock-skew checks
  leave the spare flops out of their register lists, since they are non-scan and unclocked by design, and the
  clock-skew check counts a spare flop again once a change has clocked it. A metal-only change names the spares
  it uses in a list, which the spare check leaves out of its tie-off item alone (``--used``). Holding a change
  to its base layers rests on sign-off's frozen check. The table of every spare (name, cell, island, place and
  nearest units) is generated from the database and forms part of the integration notes.
