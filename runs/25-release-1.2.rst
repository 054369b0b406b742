Release 1.2: the release run of 69f1aa2
=======================================

Run 25 is the release run of release 1.2: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
69f1aa2, checked out beside the locked limits so that the sign-off command compared them, with an empty build
folder, at the flow's pinned twelve threads, alone on the machine until the ECO's project checks, beside
which and the ECO's views a CI run of the same commit ran (below). It started at 09:26 and ended at 14:23
(4 h 57 min) with exit status 0.

69f1aa2 holds the frozen RTL of 0d1b023 (one gate level, the lane read's gate, gates on the free registers),
the tree built to one latency (record 23), the post-route balance by subtree with the resize over the latest
sinks (b1bd353, trials b1 to b3 in record 23), the post-route antenna repair at a 30% margin, the ECO's setup
repair aimed at 0.05 ns, and an empty ``tb/pending``. Run 24 (the same RTL and tree scripts) was stopped in
detailed routing when this run started, since both builds are the same up to the post-route round.

Frozen layout
-------------

The stages up to global routing repeated run 24's exactly: 1,008 pads in the tree stage's balance and 46 in
its second, 150 hold buffers from the tree stage's repair, global route 6.73 m with no overflow on any layer.
Times: synthesis 2 min, global placement 5 min, the tree 7 min, global route and its repairs 11 min, detailed
route 1 h 10 min, the post-route round 12 min; the frozen layout was written at 11:32.

The post-route round (``flow/clock_balance_routed.tcl``) read clk_core at 4.228 to 4.864 ns at ss on the
kit's extraction of the base layout (skew 0.636 ns; 0.210 ns at ff). It resized one leaf driver over the
latest sinks (``clkbuf_2_1__f`` of the bank's ``term[17].complex.imag`` word, clkbuf_8 to clkbuf_16: latest
4.864 to 4.835 ns) and added 20 lift buffers on its way to the 0.40 ns aim, which it did not reach: 4.352 to
4.835 ns, 0.483 ns on its estimate of the lifted nets, with 104 short leaves left at the limit of 20. Six
lifts went on gate outputs or the first buffer under them (the adaptation gate and its region 7, 159 sinks
each; the IFFT's region 3, 186; the mapper's store gate, 208; the MAC's region 2, 91; the delay line's gate,
131), and 14 on single leaves, seven of them under the mapper's sequence gate, whose subtree holds late sinks
too. The round then inserted 2 hold buffers, found no antenna violation and routed with 0 violations.

**SIGNOFF PASS moire_tx: 29 checks passed**, the lock among them, with frozen, rebuilt, levels, faults and
record not applicable (``--record`` writes the record rather than comparing it). Every project check on the
frozen database and sign-off's extracted parasitics passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Release 1.1 (run 21)
     - Release 1.2 (run 25)
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - Setup at ss, func (worst path)
     - +0.227 ns
     - +0.565 ns (``u_ingress/u_read_engine/register_address[10]`` to ``stage1_data[3]``)
     - >= 0
   * - Hold at ss / tt / ff
     - +0.162 / +0.057 / +0.005 ns
     - +0.271 / +0.070 / +0.015 ns
     - >= 0
   * - clk_core insertion delay at ss, every register and SRAM clock pin (project check)
     - 8.12 to 8.57 ns
     - **4.289 to 4.844 ns**
     - 5.0 ns
   * - clk_core skew at ss / tt / ff, func and shift (project check)
     - 0.453 / 0.298 / 0.205 ns
     - **0.490 / 0.265 / 0.184 ns** (over the 0.45 aim at ss)
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - -
     - 2.300 to 2.480 ns
     - -
   * - Sign-off's clock skew; mean clk_core arrival at ss
     - 0.431 ns; 7.88 ns
     - 0.467 ns; 4.365 ns
     - -
   * - Port clock skew at ss, clk_core (sign-off)
     - 0.178 ns
     - 0.211 ns
     - 0.5
   * - Clock transition at the registers, tt
     - 131.89 ps
     - 135.93 ps (``u_adapt/bank/term[35].real_value[1]``)
     - 150 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.986 ns at ss on ``u_adapt/lane[0].correlation/ii_product[13]/D``)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 82.84 mW (24.99)
     - **69.13 mW (13.93)**
     - 74.0 mW (16.0)
   * - Idle power against full load (project check)
     - 13.18% (8.651 mW idle, 65.630 mW at full load)
     - **9.96%** (4.939 mW idle, 49.603 mW at full load, standard cells)
     - 15%
   * - Hold-buffer area (project check)
     - 2.03%
     - 0.09% (169 buffers, 845.8 um2)
     - 8%, frozen aim 3.5%
   * - Clock buffers added after routing (project check)
     - 874
     - **20**, each in the round's log
     - 20
   * - IR drop, worst rail
     - 5.49 mV
     - 4.32 mV (0.24%, VSS)
     - 2%
   * - Cell area; wire length
     - 0.990 mm2; 5.16 m
     - 0.943 mm2; 5.14 m
     - -
   * - SRAM data-output load (project check)
     - 5.25 fF
     - 5.71 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[22]``, ss)
     - 24.61 fF
   * - Floorplan, scan flush, four-state reset (project checks)
     - pass
     - pass (9 chains in 1,922 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv
     - pass
     - pass (0 antenna nets, 0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, 24 of 24 tests,
       equiv 6 of 6 with the cloned gates)
     - pass
   * - Coverage; mutants
     - 99.45% / 98.83%; 100% / 95%
     - 99.56% / 99.04%; 100% / 100%
     - 90%; 85% / 70%

The worst paths of each mode are in ``25-worst-paths.txt``. The flow's final report pictures of the frozen
layout, reduced to 900 pixels, are ``25-routed-layout.png``, ``25-clock-tree.png`` and
``25-routing-congestion.png``.

``make views`` built the frozen views and read them back on all 144 port bits; their clock tree path arcs
are in the integration notes (Clocks).

Kit-update ECO
--------------

``make eco`` took the frozen layout to the updated kit (met1 to met3 capacitance raised 12%, xor2_1 and
xnor2_1 banned) in two rounds, and its setup repair aimed at 0.05 ns at ss (``repair_timing -setup_margin
0.05``, resizing and swaps only):

.. list-table::
   :header-rows: 1

   * - Round
     - Banned cells replaced
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup at ss before, after replacement and after repair (estimate); slew
     - Route
   * - 1 (frozen layout, extracted with the updated rules)
     - 2,927 xor2_1 to xor2_2, 512 xnor2_1 to xnor2_2
     - 60, 0, 3,469, 2,225 (48 hold buffers)
     - 8,757
     - +0.075, -0.297, +0.060; 87 slew violators after replacement, 0 after repair (19 nets repaired)
     - 0 violations
   * - 2 (round 1's layout, extracted again)
     - none left
     - 6, 0, 4, 3 (5 hold buffers)
     - 23
     - -, -0.110, +0.065; 11 slew violators, 0 after repair (1 net)
     - 0 violations

The updated kit alone took the frozen layout's setup at ss from +0.565 to +0.075 ns, and the replaced cells to
-0.297 ns. **SIGNOFF PASS moire_tx_eco: 30 checks passed**, the lock among them, with rebuilt, levels, faults
and record not applicable; frozen (7 of 7: ports, logic, pins, pin order, outline, met5 and via4 unchanged)
passes. Every project check on the ECO database passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction with the updated kit)
     - Release 1.1 ECO (run 21)
     - Release 1.2 ECO (run 25)
     - Limit
   * - Setup at ss / hold at ff
     - +0.003 / +0.050 ns
     - **+0.069** / +0.052 ns
     - >= 0, ECO aim +0.05
   * - clk_core insertion delay at ss (project check)
     - 8.25 to 8.76 ns
     - 4.451 to 4.998 ns
     - 5.0 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.506 ns at ss
     - 0.527 / 0.285 / 0.192 ns
     - 0.6 (aim 0.45)
   * - clk_conv insertion delay at ss (project check)
     - -
     - 2.343 to 2.545 ns
     - -
   * - Port clock skew at ss, clk_core
     - 0.195 ns
     - 0.236 ns
     - 0.5
   * - Clock transition at the registers, tt
     - 143.94 ps
     - 147.38 ps (``u_adapt/bank/term[35].real_value[1]``)
     - 150 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.9976 ns at ss)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 84.53 mW (25.64)
     - 70.67 mW (14.43)
     - 76.0 mW
   * - Idle power against full load (project check)
     - 12.91%
     - 9.76% (5.074 mW idle, 52.004 mW at full load)
     - 15%
   * - Hold-buffer area (project check)
     - 2.03%
     - 0.11% (222 buffers, 1,111.1 um2)
     - 8%
   * - Clock cells added against the frozen layout (project check)
     - none
     - none
     - 20
   * - SRAM data-output load (project check)
     - 5.40 fF
     - 5.92 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[22]``, ss)
     - 24.61 fF
   * - IR drop, worst rail
     - 5.54 mV
     - 4.36 mV (0.24%, VSS)
     - 2%
   * - Banned cells; scan flush; four-state reset (project checks)
     - pass
     - pass (none left; 9 chains in 1,922 shift cycles; all outputs known)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim, equiv
     - pass
     - pass
     - pass

The ECO's insertion delay at ss ends 2 ps inside its limit and its clock transition 2.6 ps inside its limit:
the updated kit's capacitance adds 0.154 ns to the latest sink (4.844 to 4.998 ns), against the 2.2% (0.11 ns)
that the specification budgets from release 1.1. The worst paths of each mode on the ECO database are at the
end of ``25-worst-paths.txt``. On both databases the worst setup path lies inside the read engine
(``register_address[10]`` to ``stage1_data[3]``), not on release 1.1's fan-out of ``term_address`` to the bank.

``make views-eco`` built the ECO views with the updated kit's extraction rules and read them back on all
144 port bits.

``.ci/run`` ran on a clean clone of 69f1aa2 with an empty HOME while the ECO's project checks and views ran
(the release run's last, single-threaded steps): exit status 0 in 21 min 49 s.
