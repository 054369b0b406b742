Design review
=============

The plan was reviewed before design work from the requirements and the plan alone. Each finding below was
shown with a failing case, and the plan was changed as stated. A second reading of the plan and the
requirements added S1 to S6. The last column names the test or run that covers the case; its result is in
the README table and under runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes sized as real, while 78 of the 90 terms are complex, so two lanes take 43,008 cycles per update.
     - Serious
     - A lane is a complex multiply-accumulate, the bank holds 12 real and 78 complex 40-bit words, and each
       product part is rounded by one bit to 31 bits.
     - Bench ``workload``: every term against the model, and ``update_cycles``
   * - R2
     - A stalled status stream fills the readback path, stalls the parser and starves the PPDU.
     - Serious
     - A separate read engine with a four-entry queue. ``enc_ready`` never depends on ``sts_ready``, and a read
       that finds the queue full is dropped with ``READ_DROP``.
     - Bench ``backpressure``: ``sts_ready`` low through a PPDU while reads are issued
   * - R3
     - A core reset in the middle of a packet makes ingress parse a coded word as a header.
     - Serious
     - Ingress discards up to and including the next ``enc_last`` after a core reset or a malformed header, and
       the first status word after a core reset is the reset marker.
     - Bench ``reset_core`` at word k of a data and a register packet, ``errors`` for malformed headers
   * - R4
     - A converter reset alone lets the core keep writing, so a PPDU tail without preamble goes on air.
     - Serious
     - The core aborts the PPDU on a converter reset, every FIFO word carries a first-sample flag, and
       ``dac_valid`` rises only on a flagged word.
     - Bench ``reset_conv``: ``dac_valid`` low until the next PPDU's first sample, capture cancelled
   * - R5
     - 40 ppm between the clocks slips the converter FIFO by 12.8 samples over a long PPDU.
     - Serious
     - Both clocks from one reference (integration notes). Any underflow or overflow aborts the PPDU, cancels
       the capture and sets ``FIFO_FAULT``.
     - Bench ``clock_fault`` with ``clk_conv`` off frequency
   * - R6
     - The data pins of CY and T0 (and CX and T3) share one 60 um channel mouth, about 150 nets.
     - Serious
     - CY at R180 and CX at MX, 100 um channels between T0 and T1 and between T2 and T3 without blockage along
       the pin edges, one relay register from T0 and T3.
     - Placement run: congestion map at global route and placed read-path slack
   * - R7
     - Macro clock pins up to 1.3 mm from the gate cluster leave little of the 0.6 ns skew limit.
     - Serious
     - SRAM clock pins hung on their unit's register tree after CTS, a script that reports and pads gated
       branches, 0.45 ns target for the frozen design; after routing, the repair round lifts the short leaves
       on extracted arrivals (0.449 ns at ss on sign-off's extraction, run 19; 0.453 ns on release 1.1's frozen
       layout and 0.506 ns on its ECO, run 21).
     - Skew script after CTS and on the final layout, frozen and ECO
   * - R8
     - 46,080 / LANES undercounts the update for four lanes.
     - Minor
     - The update takes 509 x ceil(90 / LANES) cycles.
     - ``update_cycles`` figure
   * - R9
     - An index from the top 8 bits of the squared magnitude reaches only a quarter of the table.
     - Minor
     - A programmed shift with saturation to 255, and expansion at the bin centres on the same scale.
     - Bench ``workload`` and ``dpd``: indices saturating at entry 255, every DAC sample against the model
   * - R10
     - The first three captured samples had no history for the delayed basis terms.
     - Minor
     - Samples 0 to 2 only load the shift register, and the tap line and shaper state are cleared at every
       PPDU start.
     - Bench ``backpressure``: four correlations on one capture give equal terms; gate simulation from random
       starts at sign-off (not run yet)
   * - R11
     - Expansion could stall ``enc_ready`` or wait a whole PPDU.
     - Minor
     - Tables are locked only within the PPDU window, and expansion reuses the lane multipliers.
     - Bench ``coef``: a set written just before a PPDU, whose output matches the new tables
   * - R12
     - Replacing banned delay cells in the ECO costs at least 2.3 times their area, and a ``dout0`` net grows
       from 27.6 to 30.9 fF.
     - Minor
     - Frozen hold-buffer area at most 3.5% of cell area, macro outputs closed with a 12% capacitance margin.
     - Hold-area script on both databases, maximum capacitance at the ECO's sign-off
   * - R13
     - The flop count is 10,000 to 11,000, not 9,000, and carry-save would double the bank.
     - Minor
     - No carry-save, pipelined read-modify-write, chains of about 1,250 flops.
     - Flop count at the first synthesis in the run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Expansion takes at least 512 cycles with two lanes and 1,024 with one, but the lead to the first
       predistorter sample is about 400 cycles at 1 MHz, so a coefficient set followed at once by a 1 MHz
       PPDU would write the tables while they are read.
     - Serious
     - No expansion starts inside the PPDU window, and the shaper holds a PPDU's first sample while an
       expansion runs. The cycle budgets give the lead for each bandwidth.
     - Bench ``coef`` (1 MHz PPDUs right after each set), RTL assertion in the predistorter that no table write falls
       while a sample reads the tables
   * - S2
     - Capture counted from the first DAC sample takes 512 samples of the STF, whose narrow amplitude range
       gives poor fifth-order terms.
     - Serious
     - ``CAPTURE_START`` sets the first captured sample for both counts, so the capture can sit in the data
       symbols.
     - Bench ``workload`` with the capture inside the 256-QAM data symbols, terms against the model
   * - S3
     - Each reset cleared the other domain's FIFO side asynchronously while that domain's control ran.
     - Serious
     - Each domain takes the other's reset through a two-flop synchronizer for assertion and release, and uses
       it as a synchronous clear. The minimum reset length includes that delay.
     - Crossing check at sign-off, bench resets in each cycle of a transfer between the clocks
   * - S4
     - After a reset between packets, the configuration packet that the host resends is the one discarded.
     - Minor
     - A one-word null packet. After the marker the host finishes any open packet and sends a null packet before
       resending.
     - Bench ``reset_core``: reset between packets, null packet, then configuration accepted
   * - S5
     - A PPDU that starts during a converter-only reset had no defined outcome.
     - Minor
     - A PPDU whose header is accepted while the core sees the converter reset is discarded to its end and
       reported as aborted. ``enc_ready`` keeps working and configuration packets are accepted.
     - Bench ``reset_conv``
   * - S6
     - A capture arm after an accumulator read could start a new accumulation that overwrites the terms still
       being read.
     - Minor
     - A correlation does not start while the read queue holds or sends an accumulator read. Reads and later
       register writes are otherwise in free order, as the interface document states.
     - Bench ``backpressure``: term read, then arm, with ``sts_ready`` low

Registered lane read
--------------------

The accumulator bank's lane read was changed to one-hot select registers per group of 10 steps and a
registered AND-OR per group, with the selects loaded from the operand and product stages. We reviewed the
change from the requirements and the adaptation engine section of the plan, then the RTL of the bank and the
engine, working each case below through the RTL and, where a row says so, through a test. We ran the bank and
adaptation unit tests at one to four lanes and sign-off's lock, design and bench checks on the result. No
synthesis, placement or timing run was made for this review, so B6 and B13 rest on reading alone and the
power figure in B12 is an estimate.

A correlation has no cancel of its own. An abort cancels only a capture, and a core reset is the only way to
stop a correlation, so B3 covers both.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A read-ahead one stage off returns the neighbouring step's sums, or a word before its last write. With
       the low select taken from the issue or product step, or the high select from the operand or join step,
       the adaptation unit test fails at one and at four lanes (term words against the model, and the read
       hazard assertion for the high select from the join step).
     - No finding
     - None. The RTL takes the operand and product steps, which reach the lane's read registers in the join
       and sum stages as before.
     - Adaptation unit test at one to four lanes: terms and tables bit-exact against the model
   * - B2
     - The low read takes a word at the end of the third cycle after its step is counted, and the term's
       write lands at the end of the sixth, so the next read of the word includes the write only if it comes
       four or more steps later. The tightest lane count is four, with 23 steps.
     - No finding
     - None
     - Bank unit test: each lane count's own spacing and four steps pass, three steps fire the read hazard
       assertion, and a read a cycle early is reported by the comparison (added)
   * - B3
     - A core reset in the middle of a sample, about 200 samples in, leaves partial sums in the bank and stale steps in the select
       and group registers. The next correlation on the same capture must replace them, and an abort during
       it must not touch it. Both hold. With the reset's clear of the written flag removed, the test reads the
       partial sums after the reset (run once at one lane).
     - No finding
     - None. New case in the adaptation unit test: terms read 0 after the reset, then a correlation with an
       abort in it gives the model's terms in the stated time.
     - Adaptation unit test, reads ``cut`` and ``restart``
   * - B4
     - The select and group registers have no reset and keep whatever a reset, a scan test or power-up left.
       The lane replaces both read halves by 0 at the first accumulating sample, after the bank's registers,
       so their contents never reach a word.
     - No finding
     - None
     - Repeated correlations on one capture and B3, from random flop starts; gate-level simulation from random
       starts at sign-off (not run for this review)
   * - B5
     - Expansion runs on lane 0's multipliers while the bank is idle. No word is written without a term in
       the low stage, the selects hold step 0 and the group registers a constant, and the start logic keeps
       expansion and correlation apart.
     - No finding
     - None
     - Adaptation unit test: tables bit-exact after each expansion, terms after an expansion that follows a
       correlation
   * - B6
     - Scan shift and capture. The new registers are plain flops without reset on the engine's gated clock,
       whose gate takes the scan enable as its test enable. Scan replacement takes every such flop, and the
       bank's strips already had no reset flop for the chain ends.
     - No finding (reading only)
     - None
     - Scan flush on the next final netlist (not run for this review)
   * - B7
     - ``LANES`` 1 to 4 give 9, 5, 3 and 3 groups, the last of 10, 5, 10 and 3 steps, and at four lanes the
       last step holds two terms. Yosys on the bank alone counts 6,818 flops before the change and 7,718,
       7,708, 7,598 and 7,824 after, the 900, 890, 780 and 1,006 that the plan states.
     - No finding
     - None
     - Both unit tests at one to four lanes
   * - B8
     - The check's history registers and ``rst_n`` port must stay out of the netlist. They sit under
       ``ifndef SYNTHESIS``, which the flow's front end defines (the Yosys count in B7 was made the same way),
       and sign-off's design check accepts the guard.
     - No finding
     - None
     - Sign-off design check
   * - B9
     - Terms read back on the status stream. The term read port reads the words directly on its own clock
       and did not change.
     - No finding
     - None
     - Bench ``workload`` (terms against the model through the status stream); adaptation unit test reads all
       360 words after each correlation
   * - B10
     - Update time. The adaptation unit test measures 45,880, 22,975, 15,340 and 11,777 busy cycles at one to
       four lanes, exactly 509 x ceil(90 / ``LANES``) + 70, and the bench's ``update_cycles`` stays 45,894.
     - No finding
     - None
     - Adaptation unit test; bench ``workload``
   * - B11
     - The flop count grows by 900 at one lane, to about 15,000 against the 14,119 of the first synthesis,
       each core chain by about 112 flops (about 1,920 shift cycles instead of 1,809), and the engine's gated
       clock net before the tree from about 1,710 to about 2,610 pins. The README's size and scan rows come
       from runs before the change.
     - Minor
     - Restate the size and scan rows from the next synthesis and layout. The flop sizes stay barred before
       the tree, which keeps the larger clock net from slowing repair.
     - Flop count in the next synthesis run record; scan flush on the next final netlist
   * - B12
     - The new registers sit below the engine's clock gate, so idle power does not change, and full load,
       taken in a correlation, rises. They are clocked through every capture and expansion as well, where
       they hold still. A capture keeps the engine's clock on from the PPDU's first sample to sample
       ``CAPTURE_START`` + 512, up to about 330,000 cycles, against 45,880 cycles of correlation at one lane.
       The typical Liberty gives about 40 fJ of clock-pin energy a cycle for each flop, about 2.9 mW for 900
       flops at 80 MHz before the tree (estimate).
     - Minor
     - A clock gate of their own on the free core clock (``lane_read_gate``), enabled while a term is in the
       operand, product or join stage and the engine's gate is open. Every load that a term reads is kept, and
       the registers hold through captures, expansions and the basis-only samples. Gates per group were not
       made. The saving has not been measured.
     - Read gate assertion in the bank: no term reads a select or group register that missed a change of
       value. The bank unit test fires it with the gate closing a cycle early; a scratch copy of the engine
       without the operand stage in the enable fails it in the adaptation unit test and in the bench. Power on
       the next layout (not run yet)
   * - B13
     - Timing of the new paths was not checked. The step registers drive 180 decoders across the bank, and
       each group register reaches the lane's read register through the OR across the groups. Those are
       short paths between leaves of the engine's gated clock, whose skew at ff was 0.383 ns on run 13, so
       they may take hold buffers.
     - Open
     - None yet
     - Placed read-path slack at the next placement; setup, hold and hold-buffer area on the next routed
       layout

One gate level
--------------

The bank's word gates and the basis delay-line gate were moved from the adaptation engine's gated clock to the
free core clock, each with the engine gate's enable ANDed into its own. The row below gives the case and the
evidence that we have. The change has had no review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A bank word's clock passed two gates, with the adaptation gate's driver and a whole tree level between
       them, and so did the basis delay line's. In run 21 these 169 branches were the latest of ``clk_core``
       after the tree was built (8.489 to 8.823 ns at ss on placement parasitics), and every other branch was
       padded toward them. The finished tree was 8.12 to 8.57 ns long at ss, and the clock network took
       24.99 mW of 82.84 mW at tt.
     - Minor
     - Every gate takes the free clock of its domain. Both latches take their enables in the same low phase,
       so ``clk & L(engine) & L(word)`` equals ``clk & L(engine & word)`` and no register gains or loses an
       edge. The 213 gates stay ``clock_gate`` with ``sdlclkp`` and ``scan_en`` as test enable.
     - Bench, all runs bit-exact against the model; bank and adaptation unit tests at one to four lanes;
       insertion delay and power at the next layout (not run yet)

Gates on the free registers
---------------------------

Release 1.2 rebuilds the clock tree and cuts the block's full-load power by about 9 mW at tt, while the
specification limits standard-cell idle power (no PPDU, no adaptation, both clocks running) to 15% of full
load. Release 1.1's run 21 had 8.651 mW in idle against 65.63 mW at full load (13.18%). A trial of the rebuilt
tree on run 21's placement estimated about 16.5%, mainly from the registers on no clock gate and their part of
the tree, which keep toggling in idle. Synthesis of the RTL before this change left 906 such ``clk_core``
registers. The rows below give each group that now has a gate of its own on the free clock. Every gate is a
``clock_gate`` with ``scan_en`` as its test enable, and no gate sits below another. The change has had no
review of its own, and no layout has been built from it, so the idle figure is not measured.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The read engine's 392 queue, issue, read-stage and output registers took every edge of ``clk_core`` in
       idle, with no read in progress.
     - Serious
     - ``u_engine_gate``, open while a request is presented, the reset marker is pending, the queue holds a
       request, a word is in the issue or read stages, or the output buffer holds a word. The queue's valid
       bits and pointers and the marker flag stay on the free clock.
     - Assertion ``engine_gate``: at every edge where the gate is closed, no register behind it would have
       changed. Ingress unit test and bench, every run. With the output buffer's count left out of the enable
       (a scratch copy), it fires in the unit test and in the bench's workload, backpressure and idle runs.
       Idle power at the next layout (not run yet)
   * - F2
     - The parser's 167 held registers (input buffer entries, payload length counters, PPDU fields, write
       pointer, address and data) took every edge of ``clk_core`` in idle, with no word on the encoder stream.
     - Serious
     - ``u_parser_gate``, open while a word is pushed into the input buffer or the buffer holds one, and in
       reset and for the first edge after it. The parser state, buffer count and pointers, strobes and flags
       stay on the free clock.
     - Assertion ``parser_gate`` in ingress. Ingress unit test and bench, every run. With the buffer's
       occupancy left out of the enable (a scratch copy), it fires in the unit test and in the bench's workload
       and errors runs. The reset term matters only where a simulation starts in reset without a reset edge,
       and no test shows it yet: the unit test passes without it, also from random starts. It is left to gate
       simulation from random starts, which has not been run
   * - F3
     - The mapper's 57 PPDU-state and bit-count registers took every edge of ``clk_core`` between PPDUs.
     - Serious
     - ``u_sequence_gate``, open while a PPDU is active, on ``ppdu_start`` and on an abort, and in reset and
       for the first edge after it. ``m1_valid`` and ``tone_valid`` stay on the free clock.
     - Assertion ``sequence_gate`` in the mapper. Chain unit test and bench, every run. With ``active`` left out
       of the enable (a scratch copy), it fires in the unit test and in the bench's workload and mcs1 runs.
       The abort term is redundant (an abort outside a PPDU changes nothing), so no test fails without it
   * - F4
     - The shaper's 62 control registers (stage control, filter engine control, base position, PPDU state)
       took every edge of ``clk_core`` between PPDUs.
     - Serious
     - ``u_control_gate``, open while a PPDU is active, at its start, on an abort, while a filter request, a
       result or a non-zero stage tag remains, and in reset and for the first edge after it. The four output
       strobes stay on the free clock.
     - Assertion ``control_gate`` in the shaper. Chain unit test and bench, every run. With ``active`` left out
       (a scratch copy) it fires in the unit test and in the bench's workload and mcs1 runs; with the tag term
       left out, in the unit test's abort case and the bench's reset_sweep and errors runs. The terms for a
       request or result still in the filter engine after the PPDU's end are not needed by any test: no test
       ends a PPDU with the engine busy on a zero tag
   * - F5
     - The IFFT's 71 control registers (region, butterfly and readout sequence, read tags, port selects) took
       every edge of ``clk_core`` between PPDUs.
     - Serious
     - ``u_control_gate``, open with the datapath gate's enable, on an abort, and in reset and for the first
       edge after it. The sample output and the readout flags stay on the free clock.
     - Assertion ``control_gate`` in the IFFT. Chain unit test and bench, every run. With the region count
       left out of the enable (a scratch copy) it fires in the unit test and in the bench's workload run. The
       abort term is needed only for an abort that finds the IFFT idle with its pointers or slots away from 0,
       which no test makes
   * - F6
     - Each new gate's clock pin is reached about 1.5 ns ahead of its registers' clocks in the rebuilt tree,
       which takes that time from its enable path. The enables were timed only on the synthesized netlist,
       at ss with ideal clocks and no wires: the parser's from the ``enc_valid`` port (5.0 ns input delay)
       arrives at 5.27 ns, the IFFT's through the region count at 4.99 ns, the read engine's through the header
       decode at 3.87 ns, the shaper's and the mapper's at 2.64 and 2.10 ns, against about 11.6 ns required
       at the gate's clock pin.
     - Open
     - None yet. With the gate's clock 1.5 ns early, every enable keeps at least 4.8 ns before wires.
     - Clock-gate setup slack at the next placement and on the next routed layout

After these gates the synthesized netlist has 160 ``clk_core`` registers on no gate, against 906 before. They
are the synchronizers and the reset release (24), the converter FIFO's write pointer, Gray code and event
flags and the feedback FIFO's read pointer and output strobe (18), the parser's state, buffer pointers and
strobes with the read queue's valid bits and pointers and the marker flag (27), the register file's event
flags, counters and command strobes (40), the predistorter's stage, table selects and write flag (18), the
adaptation engine's control flags (13), the output strobes and handshakes of the mapper, IFFT and shaper
with the IFFT's readout flags (16), and the reset flag of ingress, the mapper, the shaper and the IFFT (4).
Each of these must follow its inputs in idle, or is a group of fewer than 50 registers.
