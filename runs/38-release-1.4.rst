Release 1.4: run 37's frozen layout and the ECO's third round
=============================================================

Release 1.4 holds the RTL of 17390cf, which mends six function bugs of release 1.3's RTL (records 35 and 37).
Its frozen layout is run 37's (record 37-abort-count-layout): ``make layout``, ``make signoff-run
SIGNOFF_ARGS=--record`` and ``make views`` on a clean clone of 17390cf at the flow's pinned twelve threads,
which gave SIGNOFF PASS. Run 37's kit-update ECO missed setup at ss by 0.0016 ns on one endpoint after its
second round, whose routing took back what its resizing had gained. Run 38 adds a third ECO round (2a4f653) on
the second round's routed database and signs the result off.

Commit 2a4f653 changes only the ECO: ``eco/eco.tcl`` takes a third round, a round after the first leaves the
routed ECO layout as it is only when it reaches the setup aim of +0.05 ns at ss (it stood at 0 ns before), and
``make eco`` ends with ``make eco-last-round``, the third round, which can be run on its own once the second
round's database exists. The frozen layout's inputs (RTL, constraints, flow and the sign-off configuration)
are the same as at 17390cf, so run 37's frozen layout and its sign-off stand for release 1.4 and were not run
again.

.. image:: 37-frozen-layout.png

Run 37's frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan
flops yellow, the converter domain's pink and other cells green (``scripts/layout_picture.tcl``).
``38-eco-layout.png`` is the ECO database drawn the same way.

How run 38 was made
-------------------

Run 38 ran in a clean clone of 2a4f653 at the flow's pinned twelve threads. Its build folder started as a copy
of run 37's ECO build folder (the updated kit, the frozen layout's extraction and rounds 1 and 2 with their
databases), in which round 2's routed database was renamed to ``6_3_eco.odb``, the name that ``make eco``
gives it from 2a4f653 on (run 37 wrote it as ``6_1_fill.odb``). Rounds 1 and 2 do the same at both commits on
this layout, since round 2 found setup at -0.023 ns, under both the old test (0 ns) and the new one (+0.05 ns).
``make eco-last-round`` ran from 02:43 to 03:16, then ``make eco-signoff`` with ``ECO_FROZEN_DB`` and
``ECO_SYNTH`` set to run 37's frozen database and netlist and ``SIGNOFF_ARGS=--record`` from 03:16 to 04:52
(its drc took 4,197 s), with ``make views-eco`` beside it on two threads.

To show that the committed flow rebuilds the same result, a second clean clone of 2a4f653 with an empty build
folder ran the whole ``make eco`` on run 37's frozen database at the lowest scheduling priority, beside run
38, from 02:43 to 04:25. Its three rounds read the same figures as run 37's two and run 38's third, and its
``6_final.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte those of run 38; its GDS has the same
16,512,299 records with only the date fields of the library and cell headers different.

Frozen layout (run 37)
----------------------

Synthesis gave 87,312 cells. The tree stage put 221 pads in and its repair 96 hold buffers; global routing
ended with no overflow at 6,775,606 um; the post-route round lifted 20 clock subtrees (53 short leaves kept),
put in 12 hold buffers and routed with no router or antenna violation (record 37).

**SIGNOFF PASS moire_tx: 29 passed**, the lock among them, with frozen, rebuilt, levels, faults and record
not applicable (``--record`` writes the record rather than comparing it). Every project check on the frozen
database and sign-off's extracted parasitics passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Release 1.3 (run 34)
     - Release 1.4 (run 37)
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - Setup at ss, func (worst path)
     - +0.314 ns
     - +0.505 ns (``u_ifft/difference_im[14]`` to ``u_ifft/k3_high_low[16]``)
     - >= 0
   * - Hold at ss / tt / ff
     - +0.305 / +0.068 / +0.020 ns
     - +0.257 / +0.054 / +0.012 ns (``u_ingress/u_read_engine/queue_count[1][3]`` to the scan input of
       ``u_adapt/bank/term[27].complex.imag_value[0]``)
     - >= 0
   * - SRAM inputs: worst setup at ss (checks derated by 2.6), worst hold at ff
     - 7.568 ns; 0.177 ns
     - 7.535 ns (``u_dpd/u_t0/u_macro/din0[31]``); 0.162 ns (``u_dpd/u_t1/u_macro/csb0``)
     - >= 0
   * - clk_core insertion delay at ss, every register and SRAM clock pin (project check)
     - 4.109 to 4.656 ns
     - **4.098 to 4.538 ns**
     - 5.0 ns
   * - clk_core skew at ss / tt / ff, func and shift (project check)
     - 0.448 / 0.264 / 0.167 ns
     - **0.440 / 0.264 / 0.176 ns**
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - 2.050 to 2.360 ns
     - 2.318 to 2.498 ns
     - -
   * - Sign-off's clock skew; mean clk_core arrival at ss
     - 0.427 ns; 4.187 ns
     - 0.419 ns; 4.084 ns
     - -
   * - Port clock skew at ss, clk_core / clk_conv (sign-off)
     - 0.104 / 0.174 ns
     - 0.154 / 0.101 ns
     - 0.5 / 1.875
   * - Clock transition at the registers, tt
     - 128.89 ps
     - 114.63 ps (``u_adapt/bank/term[49].real_value[17]``)
     - 150 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.9689 ns at ss on ``u_dpd/u_t3/u_macro/addr0[6]``)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 68.38 mW (13.18)
     - **68.54 mW (13.29)**
     - 74.0 mW (16.0)
   * - Idle power against full load (project check)
     - 9.09%
     - **9.38%** (4.588 mW idle, 48.886 mW at full load, standard cells)
     - 15%
   * - Hold-buffer area (project check)
     - 0.04% (69 buffers)
     - 0.06% (118 buffers, 590.6 um2)
     - 8%, frozen aim 3.5%
   * - Clock buffers added after routing (project check)
     - 20
     - **20** (8 ``clkbuf_16``, 8 ``clkbuf_8``, 4 ``clkbuf_4``), each in the check's report
     - 20
   * - Current density, worst ratio to the limit (project check)
     - 0.889 / 0.718 / 0.238
     - **0.892** supply (``VDD`` via4 array at (2735.510, 713.080), average), 0.707 clock
       (``clknet_3_5__leaf_clk_core_port`` met2, RMS), 0.222 signal
       (``u_adapt/lane[0].correlation/net17271`` met1, RMS)
     - 1.0
   * - Spare cells (project check)
     - 179 islands, 4,117 cells; 143.5 um, 547.3 um in the channels
     - 179 islands, 4,117 cells, none banned, all tied and fixed; every cell outside the channels within
       143.6 um of an island (``u_dpd/_15782_``), in the channels within 548.6 um
     - the specification's mix; 150 um, 800 um in the channels
   * - IR drop, worst rail
     - 4.43 mV (0.25%, VSS)
     - 4.36 mV (0.24%, VSS)
     - 2%
   * - Cell area; wire length
     - 0.978 mm2; 5.18 m
     - 0.980 mm2; 5.17 m
     - -
   * - SRAM data-output load (project check)
     - 5.23 fF
     - 5.26 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[5]``, ss)
     - 24.61 fF
   * - Floorplan, scan flush, four-state reset (project checks)
     - pass
     - pass (9 chains in 1,924 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv, crossings
     - pass
     - pass (0 antenna nets, 0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, gatesim 24 of 24,
       equiv 6 of 6, crossings 9 of 9)
     - pass
   * - Coverage; mutants
     - 99.56% / 99.04%; 100% / 100%
     - 99.57% / 98.94%; 96.67% (29 of 30) / 100% (20 of 20)
     - 90%; 85% / 70%

One mutant of sign-off's draw survives the locked bench: ``abort_toggle`` stuck at 0 in its update in the
converter FIFO, which leaves the converter side without a flush on an abort. The project's ``crossing_tb``
fails on that change at all twelve converter phases (record 35); the locked bench passes with the flush gone
and is not changed.

The SRAM input figures are read from sign-off's own timing tables (the worst slack over the macros' input
pins at ss and ff, func mode). The current-density check's worst rows of both databases are in
``38-current-density.txt``, and the worst paths of each mode in ``38-worst-paths.txt``.

``make views`` built the frozen views and read them back on all 144 port bits in 747 s on two threads.

Kit-update ECO (run 38)
-----------------------

The ECO took the frozen layout to the updated kit (met1 to met3 capacitance raised 12%, xor2_1 and xnor2_1
banned) in three rounds, the spares and their tie nets held out of every repair. Rounds 1 and 2 are run 37's:

.. list-table::
   :header-rows: 1

   * - Round
     - Banned cells replaced
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup at ss before, after replacement and after repair (round's timing on extraction); slew
     - Route
   * - 1 (frozen layout, extracted with the updated rules)
     - 2,901 xor2_1 to xor2_2, 515 xnor2_1 to xnor2_2
     - 54 (40 hold buffers, 14 slew buffers), 0, 3,446, 2,215
     - 8,664
     - -0.037, -0.343, +0.037; 72 slew violators after replacement, 0 after repair
     - 0 violations
   * - 2 (round 1's layout, extracted again)
     - none left
     - 8 (3 hold buffers, 5 slew buffers), 0, 6, 5
     - 27
     - -0.023, -0.023, +0.061; 36 slew violators before, 0 after repair
     - 0 violations
   * - 3 (round 2's layout, extracted again; run 38)
     - none left
     - 0, 0, 1, 0
     - 4
     - -0.003, -0.003, +0.060; no slew violator
     - 0 violations

Sign-off read round 2's routed layout at -0.0016 ns (run 37) where its own timing had read +0.061 ns before
routing; round 3's extraction of the same layout read -0.003 ns, so the round's timing and sign-off agree
within 2 ps once the wires are routed. One cell resized in round 3 brought the endpoint up to the next worst
path at +0.060 ns.

**SIGNOFF PASS moire_tx_eco: 30 passed**, the lock among them, with rebuilt, levels, faults and record not
applicable; ``frozen`` passes 7 of 7 items (ports, logic, pins, pin order, outline, met5 and via4 unchanged).
Against the frozen layout sign-off counts 62 cells added, 0 removed, 3,451 resized, 2,220 moved and 10,556 nets
routed again over the three rounds. Every project check on the ECO database passes: banned cells, frozen
layout, clock skew and insertion, idle power, hold area, scan flush, four-state reset, SRAM data-output load,
clock cells, the spare check against the frozen layout's spares and current density.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction with the updated kit)
     - Release 1.3 ECO (run 34)
     - Release 1.4 ECO (run 38)
     - Limit
   * - Setup at ss (worst path) / hold at ss / tt / ff
     - +0.059 / - / - / +0.055 ns
     - **+0.059 ns** (``u_dpd/stage[9]`` to ``u_dpd/accumulator_im[31]``) / +0.327 / +0.112 / +0.050 ns
       (``u_ingress/u_read_engine/issue_count[0]`` to the scan input of
       ``u_adapt/bank/term[35].real_value[3]``)
     - >= 0, ECO repaired toward +0.05
   * - Run 37's missing endpoint, ``u_adapt/lane[0].correlation/b_real[9]`` to ``rr[64]``
     - -
     - +0.168 ns (-0.0016 ns in run 37), its ``a21oi_1`` ``_12898_`` resized to ``a21oi_2``
     - >= 0
   * - SRAM inputs: worst setup at ss (derated by 2.6), worst hold at ff
     - 7.339 ns; 0.180 ns
     - 7.278 ns (``u_dpd/u_t0/u_macro/din0[31]``); 0.160 ns (``u_dpd/u_t1/u_macro/csb0``)
     - >= 0
   * - clk_core insertion delay at ss (project check)
     - 4.271 to 4.807 ns
     - **4.219 to 4.691 ns**
     - 5.0 ns; ECO margin 4.95 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.474 / 0.276 / 0.175 ns
     - 0.472 / 0.282 / 0.185 ns (over the aim at ss)
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - 2.087 to 2.424 ns
     - 2.367 to 2.568 ns
     - -
   * - Sign-off's clock skew; port clock skew at ss, clk_core / clk_conv
     - 0.451 ns; 0.098 / 0.191 ns
     - 0.450 ns; 0.176 / 0.115 ns
     - -; 0.5 / 1.875
   * - Clock transition at the registers, tt
     - 140.87 ps
     - **122.64 ps** (``u_adapt/bank/candidate[0][38]``)
     - 150 ps; ECO margin 145 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.9941 ns at ss on ``u_dpd/u_t0/u_macro/din0[16]``)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 69.90 mW (13.67)
     - **70.07 mW (13.80)**
     - 76.0 mW
   * - Idle power against full load (project check)
     - 8.90%
     - **9.20%** (4.717 mW idle, 51.283 mW at full load)
     - 15%
   * - Hold-buffer area (project check)
     - 0.04% (80 buffers)
     - 0.08% (161 buffers, 805.8 um2)
     - 8%
   * - Clock cells added against the frozen layout (project check)
     - none
     - none
     - 20
   * - Current density, worst ratio to the limit (project check)
     - 0.904 / 0.737 / 0.283
     - **0.907** supply (``VDD`` via4 array at (2735.510, 713.080), average), 0.732 clock
       (``clknet_3_5__leaf_clk_core_port`` met2, RMS), 0.235 signal
       (``u_adapt/lane[0].correlation/net17271`` met1, RMS)
     - 1.0
   * - Spares (project check)
     - all 4,117 unchanged
     - all 4,117 unchanged from the frozen layout, none banned; worst cell 143.6 um from an island (548.6 um in
       the channels)
     - none changed
   * - SRAM data-output load (project check)
     - 5.36 fF
     - 5.42 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[5]``, ss)
     - 24.61 fF
   * - IR drop, worst rail
     - 4.60 mV (0.26%)
     - 4.53 mV (0.25%, VSS)
     - 2%
   * - Cell area; wire length
     - 1.004 mm2; 5.19 m
     - 1.006 mm2; 5.18 m
     - -
   * - Banned cells; scan flush; four-state reset (project checks)
     - pass
     - pass (none left; 9 chains in 1,924 shift cycles; all outputs known)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv, crossings
     - pass
     - pass (0 antenna nets, 0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, gatesim 24 of 24,
       equiv 6 of 6, crossings 9 of 9)
     - pass

The updated kit adds 0.153 ns to the latest sink at ss (4.538 to 4.691 ns) and 8.01 ps to the clock
transition at tt; both end inside the ECO margins (4.95 ns, 145 ps). The skew at ss rises from 0.440 to
0.472 ns, 22 ps over the aim. In round 3 one clock net beside the four rerouted nets got other wires; the
clock-cells and clock-skew checks pass on the result.

``make views-eco`` built the ECO views with the updated kit's extraction rules and read them back on all 144
port bits (1,334 s beside the sign-off).

What was not run
----------------

Release 1.4 is not the product of one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of one commit,
which takes about eight hours alone: the frozen layout and its sign-off are run 37's at 17390cf, the ECO is
run 38's third round at 2a4f653 on run 37's second-round database, and the whole ``make eco`` at 2a4f653 was
run beside it only to compare databases (it was not signed off itself; its database is the same). Run 38 shared
the machine with that ``make eco`` and with the views. The IR analysis's per-SRAM currents, the spares'
function (they are tied off) and a metal-only change on these databases were not part of the run.

