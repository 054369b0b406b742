Moire-DPD integration notes
===========================

``moire_tx`` is handed to chip integration as one flat hard block on sky130hd, 2,761.38 x 1,945.76 um, with
its seven SRAM macros inside. It has two clocks, two resets, one supply pair on met5 straps, the PHY
controller's streams on the north edge and the converter ports on the south edge. Signals inside the block
route on met1 to met4. The ports, packets and registers are specified in the interface document (Moire-DPD
interface), and the block itself in the plan (Moire-DPD transmit baseband). These notes give what the SoC
must provide and what it gets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Functional
     - Shift
     - Uncertainty closed with (setup, hold)
   * - ``clk_core``
     - north
     - 80 MHz (12.5 ns)
     - 25 MHz (40 ns)
     - 0.4 ns, 0.05 ns
   * - ``clk_conv``
     - south
     - 16 MHz (62.5 ns)
     - 25 MHz (40 ns)
     - 1.25 ns, 0.05 ns

Both clocks must be derived from one reference, so that ``clk_conv`` is exactly one fifth of ``clk_core``.
Their phase is free. The block times them as asynchronous and crosses between them only through
``conv_fifo``, ``obs_fifo`` and two-flop synchronizers, so the converter FIFO absorbs only phase and
synchronizer latency. Two free-running sources would slip it: 40 ppm between them moves it by 12.8 samples
over a long PPDU (Design review, R5). A FIFO underflow or overflow aborts the PPDU and sets ``FIFO_FAULT``
(Moire-DPD interface, Registers). SoC jitter must fit within the uncertainties in the table.

The timing models give the insertion delay from each clock pin to the registers as their clock tree path arcs
(rising edge, release 1.4's frozen views of run 37, without the sign-off derate; release 1.3's ``clk_core``
arcs were 3.84 to 4.36 ns at ss, release 1.2's 4.01 to 4.54 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` earliest
     - ``clk_core`` latest
     - ``clk_conv`` earliest
     - ``clk_conv`` latest
   * - ss_100C_1v60
     - 3.83 ns
     - 4.24 ns
     - 2.12 ns
     - 2.29 ns
   * - tt_025C_1v80
     - 2.14 ns
     - 2.39 ns
     - 1.17 ns
     - 1.30 ns
   * - ff_n40C_1v95
     - 1.41 ns
     - 1.58 ns
     - 0.78 ns
     - 0.87 ns

With sign-off's derate and the SRAM clock pins counted, the project's clock-skew check reads ``clk_core`` at
4.098 to 4.538 ns at ss on the frozen layout (run 37) and 4.219 to 4.691 ns on the ECO database (run 38; record
38-release-1.4).

The SoC registers on the encoder and status streams must therefore be clocked late by about this insertion
delay, or the SoC must time the streams with the timing models, which include it. The port budgets below
assume the first.

Resets
------

``rst_core_n`` (north) and ``rst_conv_n`` (south) are active low, asserted asynchronously and released through
a reset synchronizer in their own domain. Each must be held for at least 8 ``clk_conv`` cycles (500 ns) with
both clocks running, since the length covers the synchronizers in both domains and the predistorter pipeline.
Either reset can be asserted alone, at any time and in any order, or both together. The outcome of each is
given in the interface document (Moire-DPD interface, Resets). For the SoC this means:

- No port accepts a transfer while the logic behind it is in reset. ``enc_ready``, ``sts_valid`` and
  ``dac_valid`` are low then.
- After a core reset the first status word is a reset marker. The host finishes any packet in progress, sends
  a null packet and resends the configuration.
- After both resets are released together, the host waits four ``clk_conv`` cycles (250 ns) before a PPDU
  header, which would otherwise be aborted.
- In shift mode ``test_mode`` takes both reset ports straight to the reset pins, so the tester holds them high
  while shifting.

The reset ports are bounded by a maximum delay of 12.5 ns from the port to every reset pin. The SoC's reset
source needs no other timing.

Supplies and IR drop
--------------------

The block has one supply pair, VDD at 1.8 V (1.60 V at the slow corner) and VSS. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. The supply pins are the SoC's met5 straps, which cross the whole
block, macros included: 3.2 um wide, horizontal, one VDD and VSS pair every 100 um. The pin table below gives
their positions from the layout. The SoC straps must lie exactly on them and feed each strap at its east and
west ends, since the grid of the block was designed and analysed for that feed.

The specification allows 2% static drop per rail, and in a hierarchy the drops of the levels add. The plan
derives the block's grid against the whole 2% below the strap ends (Moire-DPD transmit baseband, Power grid and
IR drop). At integration we give three quarters of it to the SoC, which the measured drop of the block allows:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - SoC grid, from its supply to the strap ends on the block's east and west edges
     - 1.5% (27 mV)
     - not known to the block
   * - Block, from the strap ends to any cell or SRAM pin
     - 0.5% (9 mV)
     - 5.06 mV on VDD, 5.49 mV on VSS (0.28% and 0.31%), run 21 frozen sign-off, each SRAM at 3 mW
       (estimate)

The block draws about 46 mA (82.84 mW in the workload at tt, run 21 frozen sign-off), spread over 19 strap
pairs.

Every supply wire and via is held to the technology LEF's DC current limit with the currents of sign-off's IR
analysis (Moire-DPD transmit baseband, Current density), and the clock nets and the 200 signal nets that
switch the most charge to the DC and RMS limits. On release 1.4's databases (record 38-release-1.4) the worst
supply figure is 0.892 of the limit on the frozen layout (run 37) and 0.907 on the ECO (run 38), both on the
two-cut via4 array from the met5 strap at y = 713.08 um to CX's supply ring (release 1.3's run 34: 0.889 and
0.904). The worst clock wire reads 0.707 and 0.732 of met2's RMS limit, and the worst signal net 0.222 and
0.235. The figures hold for the feed at the strap ends that is required above.

Pins
----

Every signal pin is a met2 shape 0.28 um wide and 2 um deep on the north or south edge, and the east and west
edges carry only the supply straps. The order follows the floorplan (Moire-DPD transmit baseband,
Floorplan): scan and test controls, the encoder stream, ``clk_core`` and ``rst_core_n`` and the status stream
on the north edge, the observation inputs, chain 8, ``clk_conv`` and ``rst_conv_n`` and the DAC outputs on the
south edge. The tables are generated from run 17's frozen database by ``scripts/pin_table.tcl``
(``make pin-table``) and are not edited by hand; they came out the same from run 37's frozen database
(release 1.4).
Positions are the pin centres in um from the block's lower left corner.

.. include:: integration_pins.rst

One VDD shape on met5 at y = 453.90 um reaches neither edge. It is part of the block's grid, not a feed point,
and no SoC strap overlaps it.

Port budgets
------------

The SDC of each mode gives every data port a maximum input or output delay, the share of the period that the
SoC may use outside the block. Minimum delays are 0 ns. The budgets count from the mean arrival of the port's
clock at the block's registers (the hand-off SDC names the register nearest that mean at each corner as its
reference pin), not from the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``enc_valid``, ``enc_data``, ``enc_last``, ``sts_ready`` (in); ``enc_ready``, ``sts_valid``,
       ``sts_data``, ``sts_last`` (out)
     - ``clk_core``
     - 5.0 ns
     - 10.0 ns
   * - ``obs_i``, ``obs_q``, ``obs_valid`` (in); ``dac_i``, ``dac_q``, ``dac_valid`` (out)
     - ``clk_conv``
     - 28.0 ns
     - 10.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 3.125 ns
     - 10.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_conv``
     - 15.625 ns
     - 10.0 ns
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``rst_core_n``, ``rst_conv_n``
     - none
     - asynchronous, 12.5 ns to every reset pin
     - as functional

The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving each input, 10 fF on each output and at most 1.0 ns
of transition on any net.

On release 1.4's frozen layout (run 37) the mean ``clk_core`` arrival at the port registers is 4.084 ns at ss,
2.282 ns at tt and 1.508 ns at ff, and ``clk_conv``'s 2.262, 1.253 and 0.836 ns. Every port register lies
within 0.154 ns of its clock's mean at ss (``clk_core``; 0.101 ns for ``clk_conv``), against sign-off's 0.5 ns
port-skew limit for ``clk_core`` in the functional mode (record 38-release-1.4; release 1.3's mean was
4.187 ns at ss).

Scan
----

Full scan with nine chains, none of which mixes clocks. Chain lengths are from the scan flush of run 37's frozen
netlist (``scripts/scan_flush.sh``, every chain flushed in 1,924 shift cycles, none inverting):

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``, north
     - ``clk_core``
     - 1,844 (1,843 on chains 2, 5 and 7)
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``, south
     - ``clk_conv``
     - 291

``scan_en`` high selects every flop's scan input and opens every clock gate through its test enable.
``test_mode`` high bypasses both reset synchronizers. Sign-off times the functional mode and shift (both
clocks at 25 MHz, ``scan_en`` and ``test_mode`` high). Capture is not timed as a mode of its own, so the tester
should change ``scan_en`` with the clocks slow or stopped.

Spare cells
-----------

Spare-cell islands are placed for metal-only changes after tape-out. An island holds 23 cells in two rows:
drive-2 logic gates (among them a ``nand3_2`` and a ``nor3_2``), two ``diode_2`` for antenna repair, two
``buf_1`` hold buffers, a ``buf_4``, a ``clkbuf_4``, two ``dfrtp_2`` flops and two tie cells. Every spare
input and diode is tied low by its island's tie cell, except the flop resets, which are tied high, and every
output is open. The spare flops are on no clock and on no scan chain, so a change that uses one also routes a
clock wire to it from the branch of the registers it works with (Moire-DPD transmit baseband, Spare cells).
Islands stand on a 140 um checkerboard lattice, doubled over dense logic, with more added wherever a point of
the standard-cell area or a cell of release 1.2's placement was still out of reach, and are listed in
``flow/spare_islands.txt``. None lies in an
SRAM channel or within 10 um of a macro. Over the accumulator bank an island takes two rows with a word row
between. Instances are named ``spare_iNNN_<cell>_<k>``, tie nets ``spare_iNNN_tie0_lo``,
``spare_iNNN_tie1_lo`` and ``spare_iNNN_tie1_hi``.

The 179 islands hold 4,117 cells and 36,058 um2, 3.8% of the 0.943 mm2 of standard cells (taps, fill and
decap left out) of release 1.2's frozen layout, and leak 14.7 nW at tt. ``scripts/spare_check.sh`` holds every
layout to the list, the mix, the tie-off, the clearance and two reaches from every other cell to an island
centre: 150 um outside the SRAM channels and 800 um inside them, where cells are reached from the islands at
the channel mouths.

.. list-table:: Reach (Manhattan, cell centre to island centre)
   :header-rows: 1

   * - Placement
     - Outside the channels, beyond 150 um
     - Worst
     - In the channels, beyond 800 um
     - Worst
   * - Placement trial of ed223d2 (179 islands, the list in the flow)
     - 0 of 91,528
     - 143.5 um
     - 0 of 149
     - 546.8 um
   * - Placement trial of 9f0257a (161 islands, release 1.2's cells covered only)
     - 0 of 91,562
     - 145.8 um
     - 0 of 149
     - 536.8 um
   * - Run 29's placement (192 islands, 150 um lattice)
     - 0 of 91,276
     - 149.7 um
     - 0 of 145
     - 541.8 um
   * - Run 29's frozen layout (192 islands, 150 um lattice)
     - 5 of 100,922
     - 335.7 um (a repair buffer beside T1)
     - 0 of 319
     - 541.8 um
   * - Run 37's frozen layout (release 1.4; 179 islands, the list in the flow)
     - 0 of 100,757
     - 143.6 um
     - 0 of 593
     - 548.6 um
   * - Run 38's ECO database (release 1.4)
     - 0 of 100,820
     - 143.6 um
     - 0 of 597
     - 548.6 um

The tables are generated by ``scripts/spare_table.tcl`` (``make spare-table``) from run 37's frozen layout,
release 1.4's. The ECO of run 38 left every spare as frozen. Positions
are the cells' lower left corners in um. Nearest units are the two top-level units with the most cells within
150 um of the island centre (``top`` counts the cells outside the units, such as port buffers).

.. include:: integration_spares.rst

Hand-off views
--------------

``make views`` writes every view from one routed database into ``build/views/NAME`` and reads it back. Each
step runs in an openroad session of its own with one corner loaded, since a session with several corners
gives the fast model the slow clock-to-output. Corners are ss_100C_1v60 (maximum RC), tt_025C_1v80 (nominal
RC) and ff_n40C_1v95 (minimum RC), and modes are ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Read back against the netlist
   * - Layout
     - ``moire_tx.gds``
     - a copy of the database's GDS
     - one top cell, ``moire_tx``, of the LEF's size
   * - Abstract
     - ``moire_tx.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - every port bit with its direction, VDD and VSS as supply pins
   * - Netlist
     - ``moire_tx.v``, and ``moire_tx.power.v`` with VDD and VSS
     - ``write_verilog``, fill and tap cells left out
     - the same ports, and the supplies in the second
   * - Parasitics
     - ``moire_tx.CORNER.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules (max, nom, min)
     - every port, every net with two or more pins, no unknown net
   * - Constraints
     - ``moire_tx.MODE.CORNER.sdc``
     - ``flow/moire_tx.sdc`` read as sign-off reads it on the layout, then ``write_sdc``
     - both clocks on their ports, no unknown port
   * - Timing models
     - ``moire_tx.MODE.CORNER.lib``
     - ``write_timing_model`` with the corner's SPEF, from the mode's SDC without ``set_driving_cell``
     - every port bit and bus with its direction and width, both clocks marked with arcs

The abstract obstructs every layer over the whole block. The SRAMs block met1 to met4 over most of it anyway,
and on met5 the SoC draws only its straps there. The SDC is written for each corner because its reference
pins differ between corners. It names internal register pins, so it serves a flat top-level analysis with the
netlist and SPEF.

Note that the timing models:

- count every arc from the clock pins, the block's clock trees included;
- carry no OCV derate and no clock uncertainty, because ``write_timing_model`` does not apply them (a model of
  run 13 at ss written without them came out identical), so the SoC derates the block's arcs as its own;
- have no driver on any input, so that the SoC's own driver is not counted twice;
- give ``scan_en`` and ``test_mode`` no arcs, since both are constant in each mode;
- list VDD and VSS as input pins without arcs, as OpenROAD writes them.

Two sets are delivered, one for each kit:

.. list-table::
   :header-rows: 1

   * - Set
     - Source database
     - Kit
     - Target
   * - ``build/views/frozen``
     - the frozen flow's ``build/flow/results/sky130hd/moire_tx/frozen/6_final.odb``
     - installed sky130_fd_sc_hd and sky130_sram_macros, OpenRCX rules of ``libs.tech/openlane``
     - ``make views``
   * - ``build/views/eco``
     - the kit update's ``build/eco/flow/results/sky130hd/moire_tx/eco/6_final.odb``
     - updated kit in ``build/eco/kit`` (met1 to met3 capacitance raised 12% in the technology LEF and the
       OpenRCX rules, banned cells)
     - ``make views-eco``

The ECO keeps pins, SRAM placement and the power grid exactly as frozen, so both abstracts have the same
pins. Its SPEF and timing models hold only with the updated kit. The cells' Liberty is the same in both kits.
On run 37's frozen database the set was built and read back in 747 s on two threads (21 files, 0.59 GB, most of
it GDS and SPEF); the check passed on all 144 port bits. On run 38's ECO database the set took 1,334 s beside the
ECO's sign-off, and the check passed on all 144 port bits.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Block in the workload, SRAMs included
     - 68.54 mW (clock 13.29 mW, SRAMs 33.65 mW); release 1.3: 68.38 mW (clock 13.18 mW)
     - run 37 frozen sign-off, power check, tt
   * - Standard cells in the workload
     - 48.89 mW; release 1.3: 48.82 mW
     - run 37 frozen, ``scripts/idle_power.sh``, tt with extracted parasitics
   * - Standard cells in idle (no PPDU, no adaptation, both clocks running)
     - 4.59 mW, 9.38% of full load (limit 15%); release 1.3: 4.44 mW, 9.09%
     - run 37 frozen, ``scripts/idle_power.sh``
   * - Each SRAM
     - its typical view's power plus 3 mW (estimate), 3.6 to 7.4 mW each in run 25's IR analysis (not read again since)
     - sign-off's power check, with the specification's 3 mW added to each macro

Delivered databases
-------------------

Release 1.4's databases come from its release run, run 39: one ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of 1850a33 with an empty build folder, which built the frozen layout, its sign-off and views, the
kit-update ECO on it, and the ECO's sign-off and views (record 39-release-run). Every figure of run 39 is the one
of run 37 (the frozen layout, ``make layout``, ``make signoff-run SIGNOFF_ARGS=--record`` and ``make views`` on a
clean clone of 17390cf) and run 38 (the ECO's third round of 2a4f653 on run 37's layout, its sign-off and views;
record 38-release-1.4), which first made them; the figures below name those runs. The interface document and the plan describe their RTL. Release 1.3's databases (run 34,
7a6ecaa) stay buildable from that commit and hold the RTL of 0d1b023, which breaks six of those rules on the
inputs of the unit tests (``make unit``); their figures are in record 34-release-1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen database
     - ECO database (updated kit)
   * - Sign-off verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - Setup WNS at ss, hold WNS at ff
     - +0.505 ns, +0.012 ns
     - +0.059 ns, +0.050 ns
   * - Slew pins over 1.0 ns at ss
     - 0
     - 0
   * - ``clk_core`` insertion delay at ss (limit 5.0 ns; ECO 4.95 ns)
     - 4.098 to 4.538 ns
     - 4.219 to 4.691 ns
   * - ``clk_core`` skew at ss (limit 0.6 ns, aim 0.45 ns)
     - 0.440 ns
     - 0.472 ns
   * - Clock transition at the registers, tt (limit 150 ps; ECO 145 ps)
     - 114.63 ps
     - 122.64 ps
   * - Idle power against full load
     - 9.38%
     - 9.20%
   * - Power at full load (tt)
     - 68.54 mW
     - 70.07 mW
   * - Current density, worst ratio to the limit
     - 0.892
     - 0.907
   * - Spare cells
     - 179 islands, 4,117 cells
     - all 4,117 as frozen
   * - Static IR drop, worst
     - 4.36 mV
     - 4.53 mV
   * - Views built and read back
     - ``make views``: check passed on 144 port bits
     - ``make views-eco``: check passed on 144 port bits

Known misses and estimates
--------------------------

- The updated kit's 12% more capacitance on met1 to met3 adds 0.153 ns to the ``clk_core`` tree at ss and
  8.01 ps to the clock transition at tt (runs 37 and 38); the ECO database ends at 4.691 ns and
  122.64 ps, inside the ECO margins of 4.95 ns and 145 ps.
- ``clk_core`` skew at ss is 0.472 ns on the ECO database, over the 0.45 ns aim and within the 0.6 ns limit
  (0.440 ns on the frozen database). The tree is balanced on placement parasitics when it is built, and after
  routing on the extracted arrivals by 20 lift buffers, which stopped with 53 short leaves left (record 37).
  The port budgets count from the mean arrival at the registers.
- The tree stage puts 221 clock pads in (all ``clkbuf_2`` in run 37's frozen database; 247 in release 1.3),
  part of the 13.29 mW of the clock network at full load (run 37).
- One mutant of sign-off's draw survives the locked bench: ``abort_toggle`` stuck at 0 in its update in the
  converter FIFO (96.67% of all mutants caught, 100% of the control set). The project's ``crossing_tb`` fails
  on that change at all twelve converter phases.
- The ECO's setup repair reads its own extraction, which agreed with sign-off within 2 ps on routed wires in
  run 38, but routing again after a round's resizes moves slack: run 37's second round read +0.061 ns before
  routing and sign-off -0.0016 ns after it, and the third round mended that endpoint (record 38-release-1.4).
- The block has 87,312 cells after synthesis, 2.3 times the specification's estimate of about 38,000, and the
  lock's planned size of 76,000 cells is twice that estimate. The plan gives the cause (Moire-DPD transmit
  baseband, Units and data flow).
- The SRAMs have only a typical view, which stands in at every corner with a 10% derate in sign-off. SRAM
  read timing, and every figure that rests on it, is an estimate. The models' port arcs do not pass through
  an SRAM.
- Each SRAM is counted at its typical view's power plus the specification's estimate of 3 mW, for power and IR
  drop alike.
- The SRAMs' setup requirement is derated by 2.6 at every corner, the kit's flops' largest ratio of ss to
  typical setup. Their hold requirement (-0.056 ns) is not derated: the worst hold slack at an SRAM input at ff
  was 0.162 ns on run 37's frozen layout and 0.160 ns on run 38's ECO (0.177 and 0.180 ns in release
  1.3), against the 0.056 ns that a hold requirement of zero would take.
- Idle and workload power of the standard cells are measured at the typical corner from the bench's activity.
- The views of both sets were written by ``make views`` and ``make views-eco`` from run 37's and run 38's
  databases; they stay under ``build/`` and are not committed.
