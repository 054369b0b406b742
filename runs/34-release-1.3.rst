Release 1.3: the release run of 7a6ecaa
=======================================

Run 34 is the release run of release 1.3: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
7a6ecaa, checked out beside the locked limits so that the sign-off command compared them, with an empty build
folder, at the flow's pinned twelve threads, alone on the machine but for single-threaded reads of its finished
frozen database (the layout picture, the spare table and the record's timing figures, a minute or less each).
It started at 01:18 and ended at 04:36
(3 h 18 min) with exit status 0.

7a6ecaa holds the frozen RTL of 0d1b023, the spare islands placed before global placement (specification,
Spare cells), the tree stage aimed at the ECO's margins (record 26), the tie-cell padding in the detailed-route
stage's antenna loop (record 30), the ECO's setup repair on extracted parasitics (record 31), the
current-density check and an empty ``tb/pending``.

.. image:: 34-frozen-layout.png

The frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan flops
yellow, the converter domain's pink and other cells green (``scripts/layout_picture.tcl``). The flow's final
report pictures of the frozen layout, reduced to 900 pixels, are ``34-clock-tree.png`` and
``34-routing-congestion.png``.

Frozen layout
-------------

Every stage repeated run 30's (record 30) at the same thread count: 247 pads in the tree stage's balance and
none in its second, 46 hold buffers from the tree stage's repair and 23 from global routing's, global route
6,779,519 um with no overflow on any layer, and the same 20 lift buffers in the post-route round (clk_core
4.205 to 4.654 ns at ss on the kit's extraction, skew 0.449 ns, with 98 short leaves kept over the limit of
lifts). Times: synthesis 2 min, floorplan and placement 7 min, the tree 5 min, global route and its repairs
8 min, detailed route 41 min, the post-route round 13 min; the frozen layout was written at 02:35, and
sign-off ended at 03:03.

**SIGNOFF PASS moire_tx: 29 passed**, the lock among them, with frozen, rebuilt, levels, faults and record not
applicable (``--record`` writes the record rather than comparing it). Every project check on the frozen
database and sign-off's extracted parasitics passes, the spare and current-density checks among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Release 1.2 (run 25)
     - Release 1.3 (run 34)
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - Setup at ss, func (worst path)
     - +0.565 ns
     - +0.314 ns (``u_shaper/request[3]`` to ``e1_c[0][10]``)
     - >= 0
   * - Hold at ss / tt / ff
     - +0.271 / +0.070 / +0.015 ns
     - +0.305 / +0.068 / +0.020 ns (``low_imag_part[0][106]`` to the scan input of ``term[56].real_value[7]``)
     - >= 0
   * - SRAM inputs: worst setup at ss (checks derated by 2.6), worst hold at ff
     - 7.40 ns; 0.145 ns
     - 7.568 ns (``u_dpd/u_t0/u_macro/din0[17]``); 0.177 ns (``u_adapt/capture/output_memory/u_macro/web0``)
     - >= 0
   * - clk_core insertion delay at ss, every register and SRAM clock pin (project check)
     - 4.289 to 4.844 ns
     - **4.109 to 4.656 ns**
     - 5.0 ns
   * - clk_core skew at ss / tt / ff, func and shift (project check)
     - 0.490 / 0.265 / 0.184 ns
     - **0.448 / 0.264 / 0.167 ns**
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - 2.300 to 2.480 ns
     - 2.050 to 2.360 ns
     - -
   * - Sign-off's clock skew; mean clk_core arrival at ss
     - 0.467 ns; 4.365 ns
     - 0.427 ns; 4.187 ns
     - -
   * - Port clock skew at ss, clk_core / clk_conv (sign-off)
     - 0.211 ns
     - 0.104 / 0.174 ns
     - 0.5 / 1.875
   * - Clock transition at the registers, tt
     - 135.93 ps
     - 128.89 ps (``u_adapt/bank/term[58].complex.imag_value[18]``)
     - 150 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.9505 ns at ss on ``ANTENNA_1689/DIODE``)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 69.13 mW (13.93)
     - **68.38 mW (13.18)**
     - 74.0 mW (16.0)
   * - Idle power against full load (project check)
     - 9.96%
     - **9.09%** (4.436 mW idle, 48.821 mW at full load, standard cells)
     - 15%
   * - Hold-buffer area (project check)
     - 0.09% (169 buffers)
     - 0.04% (69 buffers, 345.3 um2)
     - 8%, frozen aim 3.5%
   * - Clock buffers added after routing (project check)
     - 20
     - **20** (11 ``clkbuf_8``, 7 ``clkbuf_16``, 2 ``clkbuf_4``), each in the check's report
     - 20
   * - Current density, worst ratio to the limit (project check)
     - -
     - **0.889** supply (``VDD`` via4 array, average), 0.718 clock (``clknet_3_5_0_clk_core_port`` met2, RMS),
       0.238 signal (``u_adapt/lane[0].correlation/net17292`` met1, RMS)
     - 1.0
   * - Spare cells (project check)
     - none
     - 179 islands, 4,117 cells, none banned, all tied and fixed; every cell outside the channels within
       143.5 um of an island (``u_dpd/_15843_``), in the channels within 547.3 um
     - the specification's mix; 150 um, 800 um in the channels
   * - IR drop, worst rail
     - 4.32 mV (0.24%, VSS)
     - 4.43 mV (0.25%, VSS)
     - 2%
   * - Cell area; wire length
     - 0.943 mm2; 5.14 m
     - 0.978 mm2; 5.18 m
     - -
   * - SRAM data-output load (project check)
     - 5.71 fF
     - 5.23 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[3]``, ss)
     - 24.61 fF
   * - Floorplan, scan flush, four-state reset (project checks)
     - pass
     - pass (9 chains in 1,922 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv
     - pass
     - pass (0 antenna nets, 0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, gatesim 24 of 24,
       equiv 6 of 6)
     - pass
   * - Coverage; mutants
     - 99.56% / 99.04%; 100% / 100%
     - 99.56% / 99.04%; 100% / 100%
     - 90%; 85% / 70%

The SRAM input figures are read from sign-off's own timing tables (the worst slack over the macros' input
pins at ss and ff, func mode). The current-density check's worst rows of both databases are in
``34-current-density.txt``, and the worst paths of each mode in ``34-worst-paths.txt``.

``make views`` built the frozen views and read them back on all 144 port bits, each corner and mode in an
openroad session of its own.

Kit-update ECO
--------------

``make eco`` took the frozen layout to the updated kit (met1 to met3 capacitance raised 12%, xor2_1 and
xnor2_1 banned) in two rounds, the spares and their tie nets held out of every repair:

.. list-table::
   :header-rows: 1

   * - Round
     - Banned cells replaced
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup at ss before, after replacement and after repair (round's estimate on extraction); slew
     - Route
   * - 1 (frozen layout, extracted with the updated rules)
     - 2,922 xor2_1 to xor2_2, 516 xnor2_1 to xnor2_2
     - 19 (10 hold buffers, 9 slew buffers), 0, 3,468, 2,263
     - 8,676
     - -0.233, -0.408, +0.063 (19 cells resized); 60 slew violators after replacement, 0 after repair
     - 0 violations
   * - 2 (round 1's layout, extracted again)
     - none left
     - 1 (hold buffer), 0, 4, 0
     - 14
     - -0.012, -0.012, +0.060; no slew violator
     - 0 violations

**SIGNOFF PASS moire_tx_eco: 30 passed**, the lock among them, with rebuilt, levels, faults and record not
applicable; ``frozen`` passes 7 of 7 items (ports, logic, pins, pin order, outline, met5 and via4 unchanged).
Every project check on the ECO database passes: banned cells, frozen layout, clock skew and insertion, idle
power, hold area, scan flush, four-state reset, SRAM data-output load, clock cells, the spare check against
the frozen layout's spares and current density.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction with the updated kit)
     - Release 1.2 ECO (run 25)
     - Release 1.3 ECO (run 34)
     - Limit
   * - Setup at ss (worst path) / hold at ff
     - +0.069 / +0.052 ns
     - **+0.059 ns** (``u_ifft/twiddle_re[13]`` to ``k1_low_high[16]``) / +0.055 ns
     - >= 0, ECO repaired toward +0.05
   * - SRAM inputs: worst setup at ss (derated by 2.6), worst hold at ff
     - -; 0.136 ns
     - 7.339 ns (``u_dpd/u_t0/u_macro/din0[17]``); 0.180 ns (``u_adapt/capture/output_memory/u_macro/web0``)
     - >= 0
   * - clk_core insertion delay at ss (project check)
     - 4.451 to 4.998 ns
     - **4.271 to 4.807 ns**
     - 5.0 ns; release 1.3's ECO 4.95 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.527 / 0.285 / 0.192 ns
     - 0.474 / 0.276 / 0.175 ns (over the aim at ss)
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - 2.343 to 2.545 ns
     - 2.087 to 2.424 ns
     - -
   * - Sign-off's clock skew; port clock skew at ss, clk_core / clk_conv
     - -; 0.236 ns
     - 0.451 ns; 0.098 / 0.191 ns
     - -; 0.5 / 1.875
   * - Clock transition at the registers, tt
     - 147.38 ps
     - **140.87 ps** (``u_adapt/bank/term[58].complex.imag_value[18]``)
     - 150 ps; release 1.3's ECO 145 ps
   * - Slew, capacitance, fanout
     - 0 pins over (worst slew 0.9976 ns at ss)
     - 0 pins over (worst slew 0.9977 ns at ss on ``u_adapt/bank/place12460/A``)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 70.67 mW (14.43)
     - **69.90 mW (13.67)**
     - 76.0 mW
   * - Idle power against full load (project check)
     - 9.76%
     - **8.90%** (4.558 mW idle, 51.219 mW at full load)
     - 15%
   * - Hold-buffer area (project check)
     - 0.11% (222 buffers)
     - 0.04% (80 buffers, 400.4 um2)
     - 8%
   * - Clock cells added against the frozen layout (project check)
     - none
     - none
     - 20
   * - Current density, worst ratio to the limit (project check)
     - 0.908 supply (checked later)
     - **0.904** supply (``VDD`` via4 array, average), 0.737 clock (``clknet_3_5_0_clk_core_port`` met2,
       RMS), 0.283 signal (``u_dpd/net16695`` met1, RMS)
     - 1.0
   * - Spares (project check)
     - none
     - all 4,117 unchanged from the frozen layout, none banned; worst cell 143.5 um from an island
     - none changed
   * - SRAM data-output load (project check)
     - 5.92 fF
     - 5.36 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[3]``, ss)
     - 24.61 fF
   * - IR drop, worst rail
     - 4.36 mV
     - 4.60 mV (0.26%)
     - 2%
   * - Cell area; wire length
     - 0.969 mm2; 5.15 m
     - 1.004 mm2; 5.19 m
     - -
   * - Banned cells; scan flush; four-state reset (project checks)
     - pass
     - pass (none left; 9 chains in 1,922 shift cycles; all outputs known)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv
     - pass
     - pass
     - pass

The updated kit adds 0.151 ns to the latest sink at ss (4.656 to 4.807 ns), against the 0.154 ns of run 25
that the tree stage budgets for, and 11.98 ps to the clock transition at tt; both end inside release 1.3's
ECO margins (4.95 ns, 145 ps), which the tree stage's aim gave without padding after routing. The skew at ss
rises from 0.448 to 0.474 ns, 24 ps over the aim. Every figure of both databases equals run 30's (record 30),
which ran the same scripts in steps at the same thread count.

``make views-eco`` built the ECO views with the updated kit's extraction rules and read them back on all
144 port bits.

What was not run
----------------

The IR analysis's per-SRAM currents, the spares' function (they are tied off) and a metal-only change on
these databases were not part of the run; the rehearsal of such a change ran on run 30's frozen layout
(record 32). No CI run shared the machine with this run.
