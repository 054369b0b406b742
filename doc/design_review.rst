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
       branches, 0.45 ns target for the frozen design.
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
