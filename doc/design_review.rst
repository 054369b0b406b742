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

Clock tree built to one latency
-------------------------------

The clock tree was rebuilt to one insertion delay. Every gate takes the free clock of its domain, the bank's
select and group registers have their own gate (``lane_read_gate``, B12), and the tree stage cuts the free
registers and every gate with 60 sinks or more into regions, with a root buffer or a gate clone for each,
placed at the centre of its registers. The builder adds no delay buffers, leaves start at ``clkbuf_8``, a short
branch takes at most two pads in series, each SRAM gets a leaf driver of its own, and the post-route round adds
at most 20 clock buffers. We reviewed the change from the requirements and from the specification's Clocks,
resets and gating section with the Clock tree subsection drafted for it, then the RTL changes since release 1.1
and the tree scripts (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/idle_clock_sizes.tcl``,
``scripts/clock_branches.tcl``, ``flow/clock_balance_routed.tcl`` and the builder's arguments in
``flow/config.mk``).

The figures for the new tree come from the trials on run 21's placement and from run 23, as record 23 gives
them. They are on placement parasitics or are estimates. Record 23, the Clock tree subsection and the power
estimate script that the record names were not committed when this review was made. We ran sign-off's bench
check on this tree (16 of 16 items), and the bank and adaptation unit tests at one lane on it and on the
scratch copy of C9. No synthesis, tree, routing, timing or power run was made for this review. Unchecked marks
a case that the records show neither way, and which needs the run in its last column.

The last column now gives run 25's figures, the release run of release 1.2 (record 25), for both its frozen
layout and its kit-update ECO. Open items after it: C1 for the 0.45 ns aim, C7 for the macro checks' margin,
and C12. Rows that release 1.3 changed end with run 34's figures, the release run of release 1.3 (record 34),
after which only C1's aim stays open, on the ECO database. Release 1.4's figures (runs 37 and 38, record 38)
follow them where that release measured the row; its release run, run 39 (record 39-release-run), gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Skew. The tree stage balances to 0.35 ns at ss on placement parasitics, but t19, t21 and run 23 read
       0.735, 0.781 and 0.717 ns after the balance. The balance stops at two pads in series, pads no branch
       past the reference, and takes the reference below the latest half percent of sinks, which still count in
       the skew (run 23: the capture registers beside CY at 5.136 ns, 0.27 ns above the next branch). Routing
       widened the skew by 0.13 ns in run 17 (0.689 to 0.820 ns), the ECO adds about 0.05 ns (run 21: 0.453 to
       0.506 ns), and the post-route round may add 20 buffers where run 21 took 874 to reach 0.453 ns. The
       frozen layout would then read about 0.85 ns at ss and the ECO about 0.9 ns, against 0.6 ns.
     - Serious
     - The post-route round lifts whole short subtrees, one buffer on the highest net of a short branch whose
       sinks all stay under the latest, and first resizes the leaf driver over the latest sinks (specification,
       Clock tree; trials b1 to b3 in record 23: 0.683 to 0.428 ns on run 23's base layout with 20 buffers,
       against 0.567 ns leaf by leaf).
     - Run 25, the release run (record 25): 0.502 ns at ss after the tree stage on placement, 0.636 ns on the
       kit's extraction of the routed base layout, 0.483 ns after the round's resize and 20 buffers on its
       estimate. The clock-skew check on sign-off's extraction: frozen 0.490 / 0.265 / 0.184 ns at ss / tt / ff,
       0.527 / 0.285 / 0.192 ns on the ECO. Within 0.6 ns on both; the 0.45 ns aim is missed at ss, so the item stays open for
       the aim. Run 34 (record 34): 0.448 / 0.264 / 0.167 ns on the frozen layout, inside the aim, and
       0.474 / 0.276 / 0.175 ns on the ECO, over the aim at ss by 24 ps; open for the aim on the ECO.
       Release 1.4 (record 38): 0.440 / 0.264 / 0.176 ns on run 37's frozen layout and 0.472 / 0.282 /
       0.185 ns on run 38's ECO, over the aim at ss by 22 ps; open for the aim on the ECO
   * - C2
     - Insertion delay. The limit is 5.0 ns at ss on sign-off's extraction, for the frozen layout and the ECO
       alike. The tree is built to a latest sink of about 5.0 ns on placement, and run 23 read 5.136 ns. The
       ECO raised run 21's insertion delay by 0.187 ns (8.571 to 8.758 ns, 2.2%), which is about 0.11 ns at
       5 ns, so the frozen layout must read 4.89 ns or less. Placement and extraction differed by up to 0.16 ns
       in run 21 (7.994 to 8.728 ns against 8.12 to 8.57 ns).
     - Serious
     - The specification budgets the ECO's 2.2% and routing's spread: the tree stage aims at a latest sink of 4.85
       ns at ss on placement (Clock tree). For release 1.3 the budget is run 25's measured 0.154 ns: the frozen
       layout aims at 4.78 ns on extraction, and the tree stage balances the bank's word branches under 4.80 ns
       (Clock tree; record 26).
     - Run 25 (record 25), the clock-skew check's insertion bound: 4.289 to 4.844 ns at ss on the frozen layout,
       4.451 to 4.998 ns on the ECO, within 5.0 ns; the rows in the list of open items were removed for the release run.
       Run 34 (record 34): 4.109 to 4.656 ns frozen and 4.271 to 4.807 ns on the ECO, within release 1.3's 4.95 ns
       for the ECO. Release 1.4 (record 38): 4.098 to 4.538 ns frozen (run 37) and 4.219 to 4.691 ns on the ECO
       (run 38). Covered
   * - C3
     - Idle power. Run 21's frozen layout read 8.651 mW in idle against 65.630 mW at full load (standard cells,
       tt, 13.18%). If full load falls by the 9 mW that the new tree saves, the limit becomes 15% of 56.63 mW,
       8.49 mW, and run 21's idle alone gives 15.28%. Idle must therefore fall by at least 0.16 mW, while the
       draft only requires that it not rise. The trial estimate rises instead (clock network 5.66 to 5.91 mW in
       t21), to about 15.7%, because gates at the centres of their registers leave the trunk running to every
       gate and clone, and the 168 word gates' clock pins add 0.37 mW. The requirements put the gates high in
       the tree for this reason. The ECO's ratio would be 14.87% (8.803 mW against 59.19 mW), so the frozen
       layout binds.
     - Serious
     - Gates of their own on the free registers of the read engine, the parser, the mapper, the shaper and the
       IFFT (section Gates on the free registers, F1 to F5): 906 free clk_core registers down to 160.
     - Run 25 (record 25), idle power check: 4.939 mW idle against 49.603 mW at full load, 9.96% on the frozen
       layout; 9.76% on the ECO. Covered
   * - C4
     - Hold across branches and in scan shift. Run 21 closed hold at ff with +0.005 ns, and before its round
       all 17 endpoints under zero were scan inputs. Run 22 put clkbuf_2 links on the branches and failed at
       -0.025 ns at ff on scan inputs launched from padded branches, because the pads' nets read slower on
       placement parasitics than routed. The new tree puts 326 pads in the tree stage (run 23), with
       ``clkbuf_1`` links, clones and region roots, so branches with the same arrival at ss differ in
       structure, and the specification's fast corner at 0.36 times the slow one is a scaling, not a
       measurement. The chains are stitched in placement strips across regions, without lockups, so each step
       between two branches is such a path in shift.
     - Serious
     - None yet
     - Run 25 (record 25): the routed base layout met hold at ff on the kit's extraction before the post-route
       round (+0.015 ns); the round's lifts left two endpoints under its 0.01 ns margin, and it inserted 2 hold
       buffers. Sign-off's hold at ff +0.015 ns in func and shift on the frozen layout, +0.052 ns at ff on the ECO;
       hold-buffer area 0.09% frozen, 0.11% ECO. Covered
   * - C5
     - Clock-gating setup. A gate's clock now arrives 0.8 to 1.6 ns before its registers at ss (3.4 to 3.7 ns
       against 4.5 to 5.0 ns in the specification's table), and enables are launched from leaf registers, so
       every enable path has that much less than a cycle. Gates also move away from their enable logic to the
       centres of their registers. The adaptation enable, which now also reaches the 168 word gates through the
       write decode, the lane read gate and the delay-line gate, runs to 17 clones across the engine in the
       trial. A pad goes in front of a gate only on a short branch, so the deepest branches (adaptation, MAC,
       IFFT and shaper datapaths) keep the whole difference. In run 11 the adaptation gate's enable missed by
       0.63 ns with its gate early. No record gives a gate's enable slack on the new tree. G1's equivalence
       rests on this check too, since a gate on the free clock must have its enable before that clock rises at
       the gate. Hold at the gates is eased, because the enables are launched after the gates' clocks.
     - Unchecked
     - ``scripts/gate_enable_slack.tcl`` reports the setup and hold slack at every gate's enable after the tree.
     - Run 24's tree stage (the same as run 25's): worst enable setup +0.380 ns at the read engine's gate, region
       3, and hold +0.791 ns, on placement parasitics. Sign-off's slack check, which times each gate's enable
       against its clock pin, passes on both layouts of run 25: setup +0.565 ns at ss frozen, +0.069 ns ECO
       (record 25). Covered
   * - C6
     - Equivalence with cloned gates. The tree stage clones every gate with 60 sinks or more once for each
       region (in the trial the adaptation gate became 17 gates, the MAC gate 5, the IFFT and table gates 4
       each) and moves every gate. Registers in the final netlist then take their clocks from gate instances
       that the synthesized netlist does not have. Sign-off's equivalence check proves each register's clock
       against synthesis, and release 1.1 had no clones, so no sign-off run has seen this structure. The
       structure, RTL comparison, crossing and gate-level simulation checks read the same netlist.
     - Unchecked
     - None needed so far
     - Run 25's frozen layout (record 25), 43 clones: equiv 6 of 6, rtl 7 of 7, structure, crossings and gatesim
       24 of 24 pass; the ECO of it: equiv 6 of 6, rtl 7 of 7, structure, crossings and gatesim 24 of 24 pass. Covered
   * - C7
     - SRAM clock pins. The specification gives an SRAM a ``clkbuf_8`` leaf driver of its own only when its nearest
       leaf driver is more than 150 um away, on the net that drives that leaf. The tree stage gives every SRAM a
       ``clkbuf_16`` on the net one level above, and the leaf sizing after it turns that into a ``clkbuf_8`` unless
       the slew repair takes it up again. The SRAM's clock thus skips one buffer stage of its registers' branch,
       and a short one is padded with a ``clkbuf_8`` (about 0.5 ns at ss). No record gives the SRAM pins' arrivals
       against their registers on the new tree. The setup and hold of the macro's inputs at ss and ff come from its
       typical view, and the SDC's 10% SRAM derate applies to cell delays, not to the macro's setup and hold
       requirements.
     - Minor
     - None yet. The specification should state the rule that the flow follows, and either derate the macro's
       checks (``set_timing_derate -cell_check``) or state the margin that they carry.
     - Run 25 (record 25): the clock-skew check counts each clk0 pin, and the SRAM pins lie within clk_core's
       4.289 to 4.844 ns at ss; sign-off's slack at ss and ff passes on both layouts. The specification's Timing
       budget section now derives a derate of 2.6 on the macros' setup checks at every corner, which the SDC
       applies, and states the hold margin.
       Run 34 (record 34), sign-off's slack at the SRAM inputs: setup +7.568 ns at ss and hold +0.177 ns at ff
       on the frozen layout, +7.339 ns and +0.180 ns on the ECO. Release 1.4 (record 38): +7.535 ns and
       +0.162 ns on run 37's frozen layout, +7.278 ns and +0.160 ns on run 38's ECO. Covered
   * - C8
     - Scan with cloned gates. CI's scan flush runs on the placed database, before the tree, so it never sees a
       clone, and the flush of the final netlist runs only in ``make signoff``. Each clone takes its original's
       enable net and its test enable net, a leaf of the scan-enable tree built at global placement for the
       gate's old place, so both nets stretch to the clones, and their slew and capacitance are not repaired
       before global routing. Hold
       between chain neighbours in different branches is C4's case.
     - Minor
     - None yet
     - Run 25 (record 25): scan flush of the frozen layout (9 chains, 1,922 shift cycles) and of the ECO
       (9 chains in 1,922 shift cycles); sign-off's electrical check passes on both. Covered
   * - C9
     - The adaptation enable ANDed into the word gates' write decode, the lane read gate and the delay-line
       gate decides no edge in any test. Every write valid, read valid and delay-line shift comes from
       registers that reset and return to 0 before the engine gate closes, and the bank unit test ties the
       bank's ``engine_enable`` high. A scratch copy with all three ANDs removed passed the adaptation unit test
       (tables and terms against the model, 0 mismatches) and the bank unit test at one lane. The ANDs matter
       only from a state that scan can load (a valid set while the engine gate is closed), which is where G1's
       equivalence with the nested gates needs them.
     - Minor
     - The bank unit test ends every run with ``engine_enable`` low for the step count plus two cycles, while
       a write is presented to every step and reads to every step but the one read last. The 168 words read
       back through the term port, the group registers at the lane outputs, and the one-hot selects, seen at
       the first read after the engine starts again, must be as they stood. A run with the engine left on must report all
       three. The adaptation unit test ends by forcing the delay line's shift request with the engine idle,
       and ``phi`` must hold for two cycles after one cycle with the engine enable forced on has shifted it.
       No proof of the gate enables was made.
     - Bank unit test (``tests/unit/accumulator_bank.sh``) and adaptation unit test (``tests/unit/adapt.sh``),
       both passing at one to four lanes. Each AND was removed alone in a scratch copy, and the test ran at
       one to four lanes. Without it in the write decode the bank test reported ``term 0 real word changed``
       and 168 words changed, without it in ``lane_read_gate`` it reported the group registers changed in the
       second cycle and the one-hot selects changed, and without it in the delay-line gate the adaptation test
       reported ``delay line shifted with the engine off, cycle 1 of 2``
   * - C10
     - What the specification states without the flow or a run behind it. The Clock tree subsection says that
       no clock buffer is added after routing, but the post-route round still lifts up to 20 leaves. The
       ``clk_conv`` tree's 2.3 to 2.8 ns and the typical and fast insertion delays (0.55 and 0.36 times the
       slow corner's) are scaled, not measured. The clock-network power figures (25.73, 15.3 to 15.7, 5.66 and
       0.37 mW) come from ``scripts/clock_power_estimate.tcl``, which is not in the repository. C1 and C7 give
       two more such statements.
     - Minor
     - None yet. Restate the figures from the next layout, and commit the estimate with its script or drop its
       figures.
     - The specification's Clock tree subsection takes run 25's measured figures (insertion at each corner, skew,
       clock-network and idle power) and names the post-route round's buffers;
       ``scripts/clock_power_estimate.tcl`` is in the repository. Covered
   * - C11
     - Register clock transition. Leaves start at ``clkbuf_8`` instead of the builder's ``clkbuf_16``, and free
       and trunk leaves are sized down further for idle. Sign-off holds the transition at the register clock
       pins to 150 ps at tt, which release 1.1 met at 131.89 ps with ``clkbuf_16`` leaves. The tree stage's
       0.17 ns limit at ss on placement was set on run 11, and the post-route round resizes leaves over 0.225 ns
       at ss on extraction. No run has measured the new leaves.
     - Unchecked
     - None needed so far
     - Run 25 (record 25): sign-off's clocks check passes, worst 135.93 ps at tt on the frozen layout, 147.38 ps
       on the ECO. Covered. For release 1.3's 145 ps on the ECO the tree stage's limit is 0.16 ns, from run 25's
       ratio of extraction to the estimate (record 26, a forecast until a layout is measured)
   * - C12
     - Electromigration on the trunk. The port buffer, the root and three H-tree levels of ``clkbuf_16`` toggle
       at 80 MHz in every mode, idle included, and the port buffer drives about 1.9 mm of wire (0.4 pF) at
       default width on met3 and met4. That is about 62 uA of average current at ff (0.4 pF x 1.95 V x 80 MHz),
       with much higher peaks. The specification states no current-density limit, and neither sign-off nor a
       project script checks one on signal or clock nets.
     - Unchecked
     - None yet. The specification should give the kit's limits for the trunk's layers or the reason that
       none is needed.
     - The specification's Current density section gives the technology LEF's limits and the method;
       ``scripts/current_density.sh`` checks every supply wire and via, every clock net and the 200 signal nets
       with the most switched charge in ``make signoff``, with its test on bad inputs. Run 34 (record 34):
       worst 0.889 (supply via4), 0.718 (clock trunk, met2 RMS) and 0.238 (signal) on the frozen layout,
       0.904, 0.737 and 0.283 on the ECO. Release 1.4 (record 38): 0.892, 0.707 and 0.222 on run 37's frozen
       layout, 0.907, 0.732 and 0.235 on run 38's ECO. Covered
   * - C13
     - Converter clock. ``clk_conv`` gets the same regions, clones, pads and leaf sizes against its own
       reference, and the post-route round leaves it alone. The crossings are bounded without clock latency,
       and the converter ports are timed from each clock's mean arrival, so the shorter core tree changes no
       crossing or port budget. ``clk_conv`` has no skew limit of its own, and its hold at ff carries the 50 ps
       uncertainty.
     - No finding (reading only)
     - None
     - Run 25 (record 25): clk_conv 2.300 to 2.480 ns at ss, skew 0.180 / 0.128 / 0.091 ns at ss / tt / ff on the
       frozen layout; sign-off's slack and port-skew checks pass on both layouts (clk_conv port skew 0.098 ns at
       ss frozen). Covered
   * - C14
     - Functional equivalence and reset of the flat gating. Every ``clock_gate`` in the RTL takes its domain's
       free clock. A gate's latch is transparent in the low phase only, where a word gate below a closed engine
       gate was transparent through the whole cycle. Both give the same edges when the enable settles before
       the rising edge at the gate (C5). ``engine_enable`` comes from registers with an asynchronous reset, so
       in a core reset the word, read and delay-line gates close in the first low phase, as the engine gate
       did, and the registers behind them keep their values (B4). Scan shift opens every gate and clone
       through its test enable.
     - No finding
     - None
     - Sign-off's bench check on this tree (16 of 16 items, ``reset_core`` and ``reset_sweep`` among them, every
       run against the model); bank and adaptation unit tests at one lane, with the adaptation test's reads
       after a cut correlation and a restart (B3)

Gates on the free registers
---------------------------

Release 1.2 rebuilds the clock tree and cuts the block's full-load power by about 9 mW at tt, while the
specification limits standard-cell idle power (no PPDU, no adaptation, both clocks running) to 15% of full
load. Release 1.1's run 21 had 8.651 mW in idle against 65.63 mW at full load (13.18%). A trial of the rebuilt
tree on run 21's placement estimated about 16.5%, mainly from the registers on no clock gate and their part of
the tree, which keep toggling in idle. Synthesis of the RTL before this change left 906 such ``clk_core``
registers. The rows below give each group that now has a gate of its own on the free clock. Every gate is a
``clock_gate`` with ``scan_en`` as its test enable, and no gate sits below another. The change has had no
review of its own. Run 25, the release run of release 1.2 built from it, measured idle at 9.96% of full load
(record 25).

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
       Idle power on run 25's frozen layout: 9.96% of full load (record 25)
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
     - Unchecked
     - None needed so far. Against the estimate above, the read engine's enable reached its gate clones with only
       +0.380 ns at the tree stage (run 24, placement parasitics), since the enable runs from the header decode to
       four clones across the engine.
     - ``scripts/gate_enable_slack.tcl`` on run 24's tree stage (the same as run 25's): worst setup +0.380 ns
       (read engine, region 3), hold +0.791 ns. Sign-off's slack check passes on both layouts of run 25 (setup
       +0.565 ns frozen, +0.069 ns ECO). Covered

After these gates the synthesized netlist has 160 ``clk_core`` registers on no gate, against 906 before. They
are the synchronizers and the reset release (24), the converter FIFO's write pointer, Gray code and event
flags and the feedback FIFO's read pointer and output strobe (18), the parser's state, buffer pointers and
strobes with the read queue's valid bits and pointers and the marker flag (27), the register file's event
flags, counters and command strobes (40), the predistorter's stage, table selects and write flag (18), the
adaptation engine's control flags (13), the output strobes and handshakes of the mapper, IFFT and shaper
with the IFFT's readout flags (16), and the reset flag of ingress, the mapper, the shaper and the IFFT (4).
Each of these must follow its inputs in idle, or is a group of fewer than 50 registers.

Spare cells
-----------

Release 1.3 adds spare-cell islands for metal-only changes after tape-out. The specification's Spare cells
section was read once more, on its own, against the Floorplan, the Clock tree subsection and the kit-update
ECO's scripts, with release 1.2's placed and frozen databases (run 25) for figures. The first version of the
section is the one reviewed. The rows give what that reading found and what the section and the flow now do.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``bank_array.tcl`` puts the bank's 6,720 registers FIRM on every other row over about x 1333 to
       2458 um after the islands are placed, whatever stands there. With the lattice doubled over dense logic,
       47 of about 153 islands land in the bank's outline, so either an island or a word row is displaced.
     - Serious
     - ``spare_cells.tcl`` marks the sites of the bank's word rows, chosen by the same rule, as taken, so an
       island in the bank takes only the rows between them.
     - Run 28 and run 29: ``bank_array.tcl`` placed all 6,720 word registers with no spare on their sites,
       and now stops if a fixed cell stands on one. Covered
   * - P2
     - Keeping islands 30 um from every macro left about 470 cells of release 1.2's placement beyond the
       150 um reach (the worst a T0 tie cell at 919 um), in the strips between the tables and the capture
       memories, above CX and CY and round F.
     - Serious
     - Channels (facing macro edges under 150 um apart) take no island and their cells get an 800 um reach
       from the mouths; elsewhere islands may stand 10 um from a macro, and a greedy cover adds islands where
       a release 1.2 cell was still out of reach. The lattice's pitch is 140 um, 10 um under the reach, since
       a 150 um lattice left a cell of run 29's placement 149.7 um from its island.
     - Spare check, both reaches, on every layout: run 27's frozen layout (first list) failed with 920 cells
       out of reach; the 161-island list's placement trial reads 145.8 um worst outside the channels and
       536.8 um inside. Open until a frozen layout with that list passes
   * - P3
     - A used spare flop has no clock. 1,520 of the 1,540 ``clk_core`` leaves are gated, so a flag hung on the
       nearest leaf misses events while that gate is closed, 27 islands have no register within 50 um, and a
       clock wire of 100 um adds about 37 ps to every sink of a ``clkbuf_8`` leaf, against about 0.06 ns left
       under the skew limit after the kit update. The flop's CLK and D gates pass met2's antenna ratio only up
       to about 70 to 90 um of wire.
     - Serious
     - The section names the clock source (the branch of the registers the change works with, one level
       above its leaves, through the island's ``clkbuf_4``) and the window the flop must land in, and each
       island keeps two ``diode_2``.
     - Run 32, a spare flag beside the register file on run 29's frozen layout (flow's extraction): the
       flop, clocked from the flags' free branch at 3.903 ns through the island's ``clkbuf_4``, lands at
       4.187 ns at ss inside the tree's 4.083 to 4.602 ns, skew 0.452 ns before and after, setup +7.197 ns
       at ss, hold +0.241 ns at ff; the branch's other 40 registers 34 ps later; CLK and D carry 1.4 and
       16.4 um. The ``clkbuf_4``'s input broke met3's ratio on the first route and took a diode; a net that
       the router moved broke met2's and was routed again; no violation after. Run 33, the same change on
       run 30's frozen layout: island 041, flop at 4.277 ns at ss, skew 0.448 ns before and 0.447 ns after,
       no diode needed. Open: sign-off on a changed layout
   * - P4
     - The non-scan, unclocked spare flops fail the floorplan check's every-flop-is-scan item and the
       clock-skew check's register list. OpenSTA's check_setup calls a flop with a tied clock unclocked.
     - Serious
     - The floorplan, scan and clock-skew checks leave ``spare_*`` flops out. Sign-off's early run on a placed
       database with the islands read 0 unclocked register pins and 0 unconstrained endpoints, and its
       structure and equiv checks passed with the spares in the netlist.
     - Run 27's frozen layout with 2,318 spares: structure, equiv, rtl, gatesim, lvs, drc, constrained
       (19 of 19) and clocks pass with no entry; the floorplan, scan-flush and clock-skew checks pass. Covered
   * - P5
     - The reach was derived from the frozen kit's 0.16 fF/um with no detour. On the updated kit (about
       0.18 fF/um) a route 1.25 times the Manhattan distance costs about 0.38 ns over 300 um.
     - Moderate
     - The derivation uses the updated kit, the detour and a 0.4 ns wire budget; the reach stays 150 um.
     - Specification, Spare cells
   * - P6
     - The mix was not worked from a change: a status bit with clear-on-read needs select, strobe and an
       address match, and two-input gates alone need three cells for it. The section also called
       ``clkbuf_4`` the smallest leaf size, while leaves are ``clkbuf_8`` and ``clkbuf_16``.
     - Moderate
     - ``nand3_2`` and ``nor3_2`` join the mix (23 cells), worked against that status bit, and the wrong
       statement is gone.
     - Spare check, mix item
   * - P7
     - Nothing yet holds a later change to metal, and the spare check's tie-off item fails by design once a
       spare is used. The ECO did not yet mark spares dont_touch.
     - Moderate
     - The post-route round and the ECO mark every spare and tie net dont_touch; the ECO's spare check
       compares each spare with the frozen layout. A list of used spares for the tie-off item, and sign-off's
       frozen check on base layers, are left to the first metal-only change.
     - Spare check ``--against`` on the ECO database; ``--used`` with its bad-input test on the 179-island
       placement trial (an untied spare not listed, a listed spare still tied and a listed cell that is no
       spare each fail), and on run 32's changed layout with its eight used spares (tie-off item passes).
       Open: sign-off's frozen check on base layers
   * - P8
     - Spare flops with RESET_B held inactive and CLK tied keep Q unknown in gate simulation and the
       four-state reset check. Taps every 27.6 um, staggered by 13.8 um, cut each island row. Fill may abut a
       tie cell.
     - Minor
     - Q stays open, so no output sees it, and the four-state check leaves the spares out. The packer steps
       over taps. Fill has no npc layer, and the section no longer says no cell can abut a tie cell.
     - Four-state reset check on run 27's frozen layout (0 of 5 control outputs unknown) and the spare check's
       tie-off item. Covered
