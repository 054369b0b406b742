Moire-DPD interface
===================

``moire_tx`` is seen by the PHY controller through two 32-bit valid/ready streams on the north edge, by the
analog front end through the converter ports on the south edge, and by the scan controller through the scan
ports. This document gives what is visible at those ports: signals, packets, registers, and the outcome of
every pair of requests that can meet on one address or resource. It is written to be verified from.

Ports
-----

Every port is synchronous to the clock in its row. Transfers on a valid/ready stream happen on a rising
``clk_core`` edge where valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - Core clock, 80 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``clk_conv``
     - in
     - 1
     -
     - south
     - Converter clock, 16 MHz, exactly one fifth of ``clk_core`` from the same reference
   * - ``rst_conv_n``
     - in
     - 1
     - async
     - south
     - Converter reset, active low
   * - ``enc_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - Encoder word valid
   * - ``enc_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - Ingress can take a word
   * - ``enc_data``
     - in
     - 32
     - ``clk_core``
     - north
     - Packet word
   * - ``enc_last``
     - in
     - 1
     - ``clk_core``
     - north
     - Last word of a packet
   * - ``sts_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - Status word valid
   * - ``sts_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - Controller can take a status word
   * - ``sts_data``
     - out
     - 32
     - ``clk_core``
     - north
     - Status word
   * - ``sts_last``
     - out
     - 1
     - ``clk_core``
     - north
     - Last word of a status packet
   * - ``dac_i``, ``dac_q``
     - out
     - 12 each
     - ``clk_conv``
     - south
     - Converter sample, two's complement
   * - ``dac_valid``
     - out
     - 1
     - ``clk_conv``
     - south
     - A PPDU sample is on ``dac_i`` and ``dac_q``
   * - ``obs_i``, ``obs_q``
     - in
     - 12 each
     - ``clk_conv``
     - south
     - Observation receiver sample, two's complement
   * - ``obs_valid``
     - in
     - 1
     - ``clk_conv``
     - south
     - Observation sample valid
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - north
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 ``clk_core``, 8 ``clk_conv``
     - north (0 to 7), south (8)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - north (0 to 7), south (8)
     - Scan chain outputs, tied low in the RTL and stitched by the flow

Data formats
------------

A baseband sample is one 32-bit word with I in bits 31:16 and Q in bits 15:0, each a signed Q1.15 fraction.
Converter and observation samples are 12-bit two's complement. The predistorter output is taken to 12 bits
by rounding (add 8, shift right by 4 arithmetically) and saturating to -2048..2047. An observation sample
enters the capture memory as ``{obs_i, 4'b0000, obs_q, 4'b0000}``.

Encoder stream packets
----------------------

A packet is one or more words, the last with ``enc_last`` set. The first word is the header, and its bits
31:28 give the type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Words that follow
   * - 0x0
     - Null
     - none
     - none, ``enc_last`` set on the header
   * - 0x1
     - Register write
     - 15:0 first register address
     - one or more data words, written to consecutive addresses
   * - 0x2
     - Register read
     - 27:16 word count (1 to 4095), 15:0 first register address
     - none, ``enc_last`` set on the header
   * - 0x3
     - PPDU
     - 27 bandwidth (1 = 2 MHz, 0 = 1 MHz), 26:23 MCS, 11:0 data symbols (1 to 4095)
     - the coded bits of the SIG and data symbols, see below

Header bits that no field names are ignored (null bits 27:0, PPDU bits 22:12, write bits 27:16). A header
is malformed when its type is not listed, when a null or read header lacks ``enc_last``, when a
write header carries ``enc_last``, when a read count is 0, or when a PPDU header gives an MCS above 9 at
2 MHz, an MCS above 10 at 1 MHz, or 0 data symbols. A malformed header is discarded with every word up to
and including the next ``enc_last``, ``BAD_PACKET`` is set and ``DISCARDS`` counts it.

PPDU payload
~~~~~~~~~~~~

The PPDU payload holds the SIG symbols and then the data symbols. Each symbol starts on a new word, and its
coded bits are taken from bit 0 of each word upward. Unused bits of a symbol's last word are ignored.

.. list-table::
   :header-rows: 1

   * - Bandwidth
     - SIG symbols
     - SIG words each
     - Data tones
     - Data words per symbol (BPSK, QPSK, 16-QAM, 64-QAM, 256-QAM, MCS10)
   * - 2 MHz
     - 2
     - 2
     - 52
     - 2, 4, 7, 10, 13, none
   * - 1 MHz
     - 6
     - 1
     - 24
     - 1, 2, 3, 5, 6, 1

MCS 0 is BPSK, 1 and 2 QPSK, 3 and 4 16-QAM, 5 to 7 64-QAM, 8 and 9 256-QAM, and MCS 10 is BPSK with
twofold repetition at 1 MHz. SIG symbols are BPSK at 2 MHz and MCS10 at 1 MHz. The payload length is
therefore fixed by the header. A PPDU header that carries ``enc_last`` has an early ``enc_last``. If
``enc_last`` comes before the expected last word, or is missing on it,
the PPDU is aborted (``PPDU_ABORT`` and ``ABORTS``), and in the second case the words that follow are
discarded up to and including the next ``enc_last``.

Status stream packets
---------------------

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
   * - Read response
     - header ``{4'h2, count[11:0], address[15:0]}`` and then ``count`` data words; ``sts_last`` on the last
   * - Reset marker
     - one word ``32'hF000_0000`` with ``sts_last``, the first status word after every core reset

A read takes each register's value shortly before its data word is presented on ``sts_data``, and earlier
while ``sts_ready`` holds the word back. Unmapped addresses read 0.

Registers
---------

Addresses count 32-bit words, and the consecutive addresses of a write or read packet wrap from 0xFFFF to
0x0000. Writes to read-only addresses and to unmapped addresses are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``32'h4D54_0100``
   * - 0x001
     - ``CAPS``
     - RO
     - 3:0 correlation lanes (``LANES``), 11:4 table entries minus 1 (255), 15:12 taps (4), 23:16 basis
       terms (12)
   * - 0x002
     - ``CTRL``
     - RW
     - 0 ``DPD_EN``: apply the tables once a coefficient set is expanded; 1 ``AUTO_CORR``: start correlation
       when a capture completes
   * - 0x003
     - ``STATUS``
     - RO
     - - 0 PPDU active, from the header's acceptance to the PPDU's last predistorter sample
       - 1 capture armed, from the arm until the capture completes or is cancelled
       - 2 capture done, from the capture's completion to the next arm
       - 3 correlation busy
       - 4 terms ready, from a correlation's end until the next one starts
       - 5 expansion busy
       - 6 tables valid, from the end of the first expansion until a core reset, through later expansions
       - 7 converter reset seen, while the core sees the converter reset
       - 8 expansion pending
       - 9 correlation pending
   * - 0x004
     - ``FLAGS``
     - RW1C
     - 0 ``READ_DROP``, 1 ``FIFO_FAULT``, 2 ``PPDU_ABORT``, 3 ``BAD_PACKET``, 4 ``CAPTURE_CANCEL``
   * - 0x005
     - ``DISCARDS``
     - RO
     - 15:0 malformed packets discarded, saturating (the discard after a core reset is not counted)
   * - 0x006
     - ``ABORTS``
     - RO
     - 15:0 PPDUs aborted, saturating
   * - 0x008
     - ``DPD_SHIFT``
     - RW
     - 4:0 table index shift
   * - 0x009
     - ``BASIS_SHIFT``
     - RW
     - 4:0 basis magnitude shift. The basis reads it throughout a correlation, so it must not be written
       while a correlation runs or waits.
   * - 0x00A
     - ``LOOP_DELAY``
     - RW
     - 9:0 feedback offset in converter samples
   * - 0x00B
     - ``CAPTURE_START``
     - RW
     - 15:0 index of the first captured predistorter sample, counted from the PPDU's first sample
   * - 0x00C
     - ``COMMAND``
     - WO
     - 0 arm a capture, 1 expand the coefficient set, 2 start correlation on the captured samples. With
       several bits set, expansion is requested first, then correlation, then the arm. An expand or
       correlate command while that operation runs is held and starts one more run after it, and commands
       that come while one is held merge with it. A read returns 0.
   * - 0x010 + b
     - ``COEF`` b = 0 to 11
     - RW
     - 31:16 real, 15:0 imaginary part of coefficient b, signed Q2.14; b = 3q + k' for tap q and order
       index k' (0, 1, 2 for orders 1, 3, 5)
   * - 0x100 + 4t
     - ``TERM`` t = 0 to 89
     - RO
     - +0 real bits 31:0, +1 real bits 39:32 sign-extended, +2 imaginary bits 31:0, +3 imaginary bits 39:32
       sign-extended

A PPDU is in flight from its header's acceptance until its last sample has been presented on the DAC. Its
window (``STATUS`` bit 0) closes at its last predistorter sample, and the samples then still in the converter
FIFO are part of the PPDU in flight. Every abort (a converter reset or a FIFO fault while a PPDU is in flight, a
shaper underrun or a payload length error) sets ``PPDU_ABORT`` and counts in ``ABORTS``, and a FIFO fault also
sets ``FIFO_FAULT``. An abort removes only the aborted PPDU's words from the converter FIFO, so a PPDU whose
window closed before the next PPDU's abort goes to the DAC whole.

Reset values are 0 except ``DPD_SHIFT`` (22) and ``BASIS_SHIFT`` (15). ``LOOP_DELAY`` and ``CAPTURE_START``
writes are ignored while a capture is armed or running, so that the converter domain can read them as static
values.

Correlation terms
~~~~~~~~~~~~~~~~~

Terms 0 to 77 are the Gram terms ``sum(conj(phi_i) * phi_j)`` for basis indices ``i <= j`` in row order
((0,0), (0,1) ... (0,11), (1,1) ... (11,11)), and terms 78 to 89 are the cross terms
``sum(conj(phi_i) * z)``. The imaginary part of a diagonal Gram term reads 0. The basis and the sums are
defined in the specification (plan, adaptation engine).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Expansion against the predistorter window
     - An expansion is not started between a PPDU header's acceptance and the PPDU's last predistorter sample.
       A ``COMMAND`` expand in that time waits (``STATUS`` bit 8) and starts after the last sample. If an
       expansion is running when a PPDU header is accepted, the PPDU's first sample waits until the
       expansion ends. No table write therefore falls inside a predistorter window.
   * - Expansion against correlation
     - Both use the lane multipliers. An expand command waits while correlation runs, and a correlation start
       waits while expansion runs. When both wait, expansion goes first.
   * - Capture write against correlation read
     - A capture arm while correlation runs is accepted, and the capture is taken from the first PPDU that
       starts after the correlation has ended.
   * - Accumulator read against a new correlation
     - A read that touches the terms is an accumulator read while it is in the read queue. A correlation
       does not start, and so does not clear the terms, while the queue holds an accumulator read. A read
       posted after the start may see partial sums.
   * - Register read against a later register write
     - A read returns every register write that comes before it on the encoder stream. The order against a
       later write is free: a read takes the value when its word is prepared, so a write that follows it on the
       encoder stream may be seen by it. Firmware that needs the old value waits for the response.
   * - Full read queue
     - The queue holds four reads, the one being sent included, and a read stays in it until its word with
       ``sts_last`` has been transferred. A read that finds it full is dropped, ``READ_DROP`` is set, and
       nothing is sent for it. ``enc_ready`` never waits for ``sts_ready``.
   * - Coefficient set or capture arm during a PPDU
     - Coefficient registers can be written at any time, and an expansion reads them when it starts. A
       capture armed during a PPDU applies to the next PPDU.
   * - IFFT regions
     - Internal to the IFFT; the mapper waits for a free region and the readout of a region always completes
       before it is refilled. Not visible at the ports.
   * - Both SRAM ports on one address
     - Port 1 of every macro is disabled (chip select high), so the case cannot occur.
   * - Null packet
     - Ends a discard. Otherwise it has no effect.
   * - PPDU header against earlier writes and commands
     - A PPDU header is taken only once every earlier register write and command has reached its unit, so an
       expansion commanded ahead of the header starts before the PPDU window opens.
   * - PPDU header against the previous PPDU
     - Ingress can take a PPDU header, and the word behind it, into its two-word input buffer while the
       previous PPDU's window is open, and then holds ``enc_ready`` low. The header waits there, up to about
       four symbols behind a PPDU that is still being sent, and is accepted when it leaves the buffer once the
       previous window has closed. "Accepted" in the rules on expansion and converter resets means this
       moment.
   * - FIFO fault or converter reset outside a PPDU
     - Outside a PPDU means while no PPDU is in flight (Registers). A fault outside a PPDU sets
       ``FIFO_FAULT`` without an abort. A converter reset outside a PPDU causes no abort. It cancels and
       disarms a capture that is running (taking samples or feedback), which sets ``CAPTURE_CANCEL``, and sets
       no other flag. An armed capture that has not started stays armed. The core learns through a synchronizer that a
       PPDU's last sample has been presented, so a converter reset within about four core cycles after that
       sample's converter cycle may still count as an abort of the PPDU, and verification must accept
       either outcome.

Resets
------

``rst_core_n`` and ``rst_conv_n`` each assert asynchronously in their own domain and are released through a
two-flop reset synchronizer. Each domain takes the other domain's reset through a two-flop synchronizer, for
assertion and release alike, and uses it as a synchronous clear of its side of the crossings.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 8 ``clk_conv`` cycles (500 ns)
     - Core domain cleared. ``enc_ready`` and ``sts_valid`` low while it is asserted. Ingress then discards up
       to and including the next ``enc_last``, and the first status word is the reset marker. Within three
       ``clk_conv`` cycles of assertion the converter side clears its FIFO sides and drops ``dac_valid``.
   * - ``rst_conv_n``
     - 8 ``clk_conv`` cycles (500 ns)
     - Converter domain cleared. ``dac_valid`` low while it is asserted. Within three ``clk_core`` cycles the
       core stops the PPDU in flight, discards its encoder words to its end, cancels any capture, and sets
       ``PPDU_ABORT``. Outside a PPDU a running capture (taking samples or feedback) is cancelled with
       ``CAPTURE_CANCEL`` and disarmed, and an armed capture that has not started stays armed. A PPDU whose
       header is accepted while the core sees the converter reset is discarded to its end and counted as
       aborted in the same way. ``enc_ready`` keeps working and configuration
       packets are accepted.

The host protocol after a reset marker: finish any packet in progress, send a null packet, then resend the
configuration. After both resets are released together, the core sees the converter reset for up to two
converter and two core cycles longer, so the host waits four converter cycles (250 ns) before a PPDU header,
which would otherwise be aborted.
