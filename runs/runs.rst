Runs
====

Each row is one flow run of the full design. Timing is at ss_100C_1v60 in functional mode with placement
parasitics and ideal clocks, and rests on the typical-only SRAM view. A dash marks a figure that the run did
not reach.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Global-route overflow
     - DRC count
     - Cell area (mm2)
   * - 01
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - see record
   * - 02
     - global placement, stopped in the resizer
     - -
     - -
     - -
     - -
     - -
     - -
   * - 03
     - detailed placement
     - -1.159
     - -53.1
     - +0.530
     - 36,061 (trial)
     - -
     - 0.856
   * - 04
     - detailed placement
     - +0.441
     - 0
     - +0.584
     - 26,872 (trial)
     - -
     - 0.856
   * - 04, detailed placement again
     - detailed placement
     - +0.394
     - 0
     - +0.579
     - -
     - -
     - 0.856
   * - 05 (on the run 03 placement)
     - clock tree; global route stopped on overflow (GRT-0116)
     - -0.006 after the tree, -2.69 at global route
     - -156.6 at global route
     - -0.019 (ff) after the tree
     - 5,802 (met3 3,597, met4 1,660)
     - -
     - see record
   * - 06
     - detailed placement, early sign-off
     - +0.404
     - 0
     - +0.584
     - -
     - -
     - 0.856
   * - 07 (analysis of the run 03 and 05 databases)
     - idle power and hold area
     - -
     - -
     - -
     - -
     - -
     - 0.925 after the tree
   * - 08
     - clock tree; global route stopped on overflow (GRT-0116)
     - +0.481 placed, +0.020 after the tree
     - 0
     - -0.051 (ff) after the tree
     - 1,273 (met3 897, met4 304)
     - -
     - 0.971 after the tree
   * - 09
     - clock tree; global route stopped twice
     - +0.460 placed
     - 0
     - +0.126 (ff) placed
     - 138 gcells left after 25 iterations (not run to the end)
     - -
     - -
   * - 10 (``make signoff`` from a clean checkout)
     - GDS and sign-off: FAIL (antenna, parasitics, power, ir, electrical, slack, clocks, rtl, record)
     - +0.569 placed, +0.114 after the tree, 0 after global-route repair (flow constraints), -0.913 at
       sign-off
     - -6.959 at sign-off
     - -0.128 after the tree, 0 after global-route repair, -0.053 ss / -0.076 ff at sign-off
     - 84 (met3 49, met2 22, met4 13), over SRAM pin edges
     - 0 (router), drc and lvs pass at sign-off
     - 0.971 after the tree
   * - 11 (run 10's placement, clock tree and routing again, then repair rounds)
     - GDS of the base and eco variants; see the record for sign-off
     - met after the tree and after global-route repair (flow constraints), -0.827 on extracted nets
     - -4.965 on extracted nets
     - -0.193 ss / -0.121 ff on extracted nets
     - 75 (met3 43, met2 17, met4 15), over SRAM pin edges
     - 0 (router) on the base layout
     - see the record
   * - 12 (``make signoff`` on a clean clone of 3f95d50 with 84ead08's leaf corrections)
     - global route, stopped on EST-0104 at the repair after the antenna round
     - -0.149 after global-route repair (flow constraints)
     - -
     - -
     - 1,406 (met1 509, met2 414, met3 274, met4 209); placement a quarter longer than run 10's
     - -
     - -
   * - 13 (run 10's placement, clock tree and routing of f3ad031 with 1facebd's global-route stage)
     - GDS and sign-off of the base layout: FAIL (power, ir, parasitics on the old scan port names; open rtl,
       slack, electrical); see the record for the eco variant
     - met after the tree and after global-route repair (flow constraints), -0.531 on extracted nets
     - -1.766 on extracted nets
     - -0.060 ss / -0.077 ff on extracted nets
     - 84, over SRAM pin edges
     - 0 (router), drc and lvs pass at sign-off
     - 1.031 (sign-off's cell area)
   * - 14 (run 13's clock-tree database with the pin-edge rows cut and the data-output buffers, in place)
     - first global route of the stage, no congestion allowed
     - -
     - -
     - -
     - 0 (84 in run 13)
     - -
     - -
   * - 14 (run 13's synthesis through the flow of 5e39630)
     - clock tree; first global route stopped on overflow (GRT-0116)
     - -1.620 placed
     - -
     - -
     - 1,445 (met1 402, met2 642, met3 221, met4 180); placement wirelength 8.30 m, as in run 12
     - -
     - -
   * - 14, second pass (run 14's floorplan through the flow of f5807eb)
     - clock tree; first global route stopped on overflow (GRT-0116)
     - -
     - -
     - -
     - 1,463 (met1 334, met2 647, met3 198, met4 284), 29 gcells on the pin-edge rows
     - -
     - -
   * - 15a (run 15's netlist and flow without the pin-edge rows)
     - clock tree; stopped at global route to take the rows in
     - +0.674 placed
     - -
     - -
     - -
     - -
     - -
   * - 15 (``make routed`` and ``make repair`` from synthesis in one folder, 893d5bc on the RTL of 8a9c329)
     - base layout signed off on its own (FAIL: hold, electrical, clocks, antenna); the post-route repair round did not route (97, 97 and 9 violations in three attempts), so no frozen layout
     - +0.134 after global-route repair, +0.143 at sign-off on the base layout
     - 0 at sign-off
     - -0.337 ss / -0.262 ff on global-route parasitics, -0.039 ff at sign-off on the base layout
     - 0, congestion not allowed
     - 0 (router), drc and lvs pass at sign-off on the base layout
     - 0.966 (sign-off's cell area)
   * - 16 (kit-update ECO with registers and clock nets kept out of the repairs, on run 13's layout)
     - ECO layout of both rounds routed clean; no sign-off
     - -0.302 after the first round (the ECO's own extraction with the updated rules)
     - -2.13
     - +0.049 ff
     - -
     - 0 (router)
     - -
   * - 15b (post-route repair round forms a to d on run 15's base layout, six threads; record 17)
     - frozen layouts written by forms a, b, c and d; not signed off
     - +0.145 (a) to +0.247 (b) after the round, kit's extraction
     - 0
     - +0.010 ff (a), -0.109 ff with split leaves (b), +0.009 ff (c, d)
     - -
     - 0 (router), each after one DRT-1231 retry
     - -
   * - 17 (``make routed`` on a644b92, ``make signoff SIGNOFF_ARGS=--record`` on e23388d, clean clone)
     - frozen layout SIGNOFF PASS (second pass, after stale open-item rows went); clock skew 0.820 ns misses. ECO layout: every check but electrical (10 slew pins at 1.04 ns); its skew 0.837 ns misses
     - +0.249 on the kit's extraction of the base layout; +0.246 at sign-off
     - 0 at sign-off
     - +0.010 ff at sign-off
     - 0, congestion not allowed
     - 0 (router), drc and lvs pass
     - 0.971 (sign-off's cell area)
   * - 19 (post-route repair round with the clock balance on extracted arrivals, on run 15's base layout, 9bbe371, seven threads)
     - frozen layout signed off on every check but the record of power (83.10 mW against 78.09 recorded); clock skew 0.449 ns at ss passes
     - +0.212 after the round, kit's extraction; +0.210 at sign-off
     - 0 at sign-off
     - +0.008 ff at sign-off
     - 0 (run 15's base layout)
     - 0 (router), drc and lvs pass
     - 0.983 (sign-off's cell area)
   * - 19e (kit-update ECO of run 19's frozen layout, ECO round of feb75ba, seven threads)
     - ECO layout: every check but clocks (8 pins of one bank leaf at 156.63 ps against 150 at tt) and the record of power; clock skew 0.510 ns at ss passes
     - +0.0003 at sign-off (updated kit)
     - 0 at sign-off
     - +0.050 ff at sign-off
     - -
     - 0 (router), drc and lvs pass
     - 1.010 (sign-off's cell area)
   * - 18 (release 1.0: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of feb75ba, eight threads)
     - frozen layout SIGNOFF PASS (29 checks), identical to run 17's; clock skew 0.820 ns misses. ECO layout: SIGNOFF FAIL on the routing check, whose router was killed for memory; sign-off run again alone on the same database: SIGNOFF PASS, 31 checks; no slew pin over; its skew 0.837 ns misses
     - +0.246 at sign-off; ECO +0.006
     - 0 at sign-off
     - +0.010 ff at sign-off; ECO +0.050 ff
     - 0, congestion not allowed
     - 0 (router), drc and lvs pass on both
     - 0.971; ECO 0.998 (sign-off's cell area)
   * - 20 (post-route repair round with the clock balance on run 17's base layout, 9bbe371, seven threads; record 19)
     - frozen layout: every sign-off check but the record of power and cell area; clock skew 0.453 ns at ss passes
     - +0.229 after the round, kit's extraction; +0.227 at sign-off
     - 0 at sign-off
     - +0.005 ff at sign-off
     - 0 (run 17's base layout)
     - 0 (router), drc and lvs pass
     - 0.990 (sign-off's cell area)
   * - 20e (kit-update ECO of run 20's frozen layout, ECO round of feb75ba, seven threads; record 21)
     - ECO layout: every sign-off check but the record of power (84.53 mW against release 1.0's 79.75), clocks and electrical among them; one DRT-1231 retry in the second round
     - +0.003 at sign-off (updated kit)
     - 0 at sign-off
     - +0.050 ff at sign-off
     - -
     - 0 (router), drc and lvs pass
     - 1.017 (sign-off's cell area)
   * - 21 (release 1.1: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of abb9182, eight threads)
     - frozen layout SIGNOFF PASS (29 checks), every project check passes, clock skew 0.453 ns at ss; the same figures as run 20. ECO layout SIGNOFF PASS (30 checks), every project check passes, clock skew 0.506 ns at ss
     - +0.227 at sign-off; ECO +0.003
     - 0 at sign-off
     - +0.005 ff at sign-off; ECO +0.050 ff
     - 0, congestion not allowed
     - 0 (router), drc and lvs pass on both
     - 0.990; ECO 1.017 (sign-off's cell area)
   * - 22 (branch pads before the leaf balance, on run 17's base layout as run 20; a trial, not in the flow; record 21)
     - frozen layout: SIGNOFF FAIL on slack (hold -0.025 ns at ff, 7 endpoints) and record; clock skew 0.467 ns at ss passes; 80.98 mW against run 21's 82.84
     - +0.254 after the round, kit's extraction; +0.251 at sign-off
     - 0
     - -0.022 ff after the round, kit's extraction; -0.025 ff at sign-off
     - 0 (run 17's base layout)
     - 0 (router)
     - 0.976 (sign-off's cell area)
   * - 23 (release 1.2's RTL before the free-register gates, the tree built to one latency; a trial; record 23)
     - frozen layout: SIGNOFF FAIL on antenna (one net), goals (rows that no longer fail) and record; 27 checks pass; insertion 4.109 to 4.689 ns and skew 0.580 ns at ss, 71.58 mW (clock 14.84); idle 18.02% of full load, over 15%
     - +0.372 at sign-off
     - 0 at sign-off
     - +0.014 ff at sign-off
     - 0, 6.75 m
     - 0 (router), drc and lvs pass
     - 0.940 (sign-off's cell area)
   * - 24 (release 1.2's frozen RTL 0d1b023 with the tree of 4f00dce, six threads; record 23)
     - tree stage: 4.603 to 5.105 ns at ss, skew 0.502 ns on placement; stopped in detailed routing when run 25 started
     - -
     - -
     - -
     - 0, 6.73 m
     - -
     - -
   * - 25 (release 1.2's release run of 69f1aa2, twelve threads; record 25)
     - frozen layout: SIGNOFF PASS, 29 checks, every project check passing: insertion 4.289 to 4.844 ns and skew 0.490 ns at ss, 69.13 mW (clock 13.93), idle 9.96%, 20 clock buffers after routing; ECO: SIGNOFF PASS, 30 checks, every project check passing: setup +0.069 ns, insertion 4.451 to 4.998 ns, skew 0.527 ns, 70.67 mW
     - +0.565 at sign-off
     - 0 at sign-off
     - +0.015 ff at sign-off
     - 0, 6.73 m
     - 0 (router), drc and lvs pass
     - 0.943 (sign-off's cell area)
   * - 26 (tree-stage trials t1 to t4, t6 and t8 on release 1.2's placement, t5 and t7 on run 28's, four threads; record 26)
     - tree stage: fa8b8a3 (t2, t3) 4.354 to 5.105 ns at ss on placement, forecast on extraction 4.188 to 4.752 ns and 120 ps at tt, 4.939 ns after the ECO; t1 and t4 rejected; c2afbb9 4.365 to 4.966 ns on run 28's placement (t5, against 4.372 to 5.200 ns) and 4.354 to 5.118 ns on release 1.2's (t6); 3a9b64b 4.357 to 4.961 ns (t7) and 4.354 to 5.079 ns (t8)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 27 (first island list, 30e1ff6, eight threads; record 27)
     - frozen layout: sign-off passes every design check with the spares, SIGNOFF FAIL on record alone (figures moved from release 1.2's); spare check fails on reach (920 cells beside the SRAMs); insertion 4.307 to 4.832 ns, skew 0.525 ns at ss, 69.09 mW
     - +0.343 at sign-off
     - 0 at sign-off
     - +0.013 ff at sign-off
     - 0, 6.77 m
     - 0 (router), drc and lvs pass
     - 0.966 (sign-off's cell area)
   * - 28 (187 islands and the first tree aims, 95492ec, six threads; record 28)
     - stopped in detailed routing; tree stage 4.372 to 5.200 ns at ss on placement, spare check passes on the placement (worst 149.8 um)
     - 0 at global route
     - 0 at global route
     - -
     - 0, 6.75 m
     - -
     - -
   * - 29 (192 islands, clk1 leaves, 200-sink regions, 0b6aebf, eight threads; record 29)
     - frozen layout: sign-off passes every design check, SIGNOFF FAIL on record alone (cell area and setup moved from release 1.2's); spare check fails on five cells (a repair buffer beside T1 at 335.7 um); insertion 4.084 to 4.603 ns, skew 0.452 ns at ss, clock transition 122.54 ps, 68.69 mW
     - +0.291 at sign-off
     - 0 at sign-off
     - +0.025 ff at sign-off
     - 0, 6.70 m
     - 0 (router), drc and lvs pass
     - 0.979 (sign-off's cell area)
   * - 30 (release 1.3's flow in steps: frozen layout of d49021c, ECO of c47dc6a, twelve threads; record 30)
     - frozen layout and kit-update ECO: every design and project check passes on both, SIGNOFF FAIL on record alone (no --record); insertion 4.109 to 4.656 ns frozen and 4.271 to 4.807 ns ECO, clock transition 128.89 and 140.87 ps, skew 0.448 and 0.474 ns at ss, 68.38 and 69.90 mW; first pass stopped in the post-route round on a diode against a tie cell
     - +0.314 at sign-off (ECO +0.059)
     - 0 at sign-off
     - +0.020 ff at sign-off (ECO +0.055)
     - 0, 6.78 m
     - 0 (router), drc and lvs pass
     - 0.978 (sign-off's cell area)
   * - 31 (ECO of run 27's frozen layout with setup repair on the extracted parasitics, 8496383, three threads; record 31)
     - kit-update ECO and sign-off's slack check alone: setup +0.060 ns where run 27's ECO read -0.110 ns
     - +0.060 at sign-off
     - 0 at sign-off
     - +0.050 ff at sign-off
     - -
     - 0 (router)
     - -
   * - 32 (metal-only rehearsal on run 29's frozen layout, 322057f, two threads; record 32)
     - spare flag routed with island 154 alone: every instance unchanged, no routing or antenna violation, new flop at 4.187 ns at ss inside 4.083 to 4.602 ns, skew 0.452 ns before and after, its own paths +7.197 ns setup at ss and +0.241 ns hold at ff (flow's extraction); sign-off not run
     - -
     - -
     - -
     - -
     - 0 (router)
     - unchanged
   * - 33 (metal-only rehearsal on run 30's frozen layout, c366160, eight threads; record 32)
     - spare flag routed with island 041 alone: every instance unchanged, no routing or antenna violation, new flop at 4.277 ns at ss inside its branch's 4.351 to 4.376 ns, skew 0.448 ns before and 0.447 ns after, its own paths +7.577 ns setup at ss and +0.248 ns hold at ff (flow's extraction); sign-off not run
     - -
     - -
     - -
     - -
     - 0 (router)
     - unchanged
   * - 34 (release 1.3's release run of 7a6ecaa, twelve threads; record 34)
     - frozen layout: SIGNOFF PASS, 29 checks, every project check passing: insertion 4.109 to 4.656 ns and skew 0.448 ns at ss, clock transition 128.89 ps at tt, 68.38 mW (clock 13.18), idle 9.09%, 20 clock buffers after routing, 179 spare islands, current density 0.889; ECO: SIGNOFF PASS, 30 checks, every project check passing: setup +0.059 ns, insertion 4.271 to 4.807 ns, skew 0.474 ns, clock transition 140.87 ps, 69.90 mW, spares unchanged, current density 0.904
     - +0.314 at sign-off
     - 0 at sign-off
     - +0.020 ff at sign-off
     - 0, 6.78 m
     - 0 (router), drc and lvs pass
     - 0.978 (sign-off's cell area)
   * - 35 (layout of 2278040 with the function mends, twelve threads; record 35)
     - frozen layout: SIGNOFF FAIL, 28 checks passed, antenna failed on one met3 net with diodes (3666.04 against 3651.92); insertion 4.010 to 4.589 ns and skew 0.469 ns at ss, clock transition 120.57 ps at tt, 68.71 mW (clock 13.51), idle 9.39%; ECO run to its end (setup +0.051 ns on its own extraction), its sign-off not run
     - +0.582 at sign-off
     - 0 at sign-off
     - +0.032 ff at sign-off
     - 0, 6.76 m
     - 0 (router), drc and lvs pass
     - 0.979 (sign-off's cell area)
   * - 36 (post-route round of fea537a on run 35's routed database, twelve threads; record 36)
     - frozen layout: SIGNOFF PASS, 29 checks, every project check passing, the last antenna pass's seven diodes clearing run 35's met3 net: insertion 4.010 to 4.589 ns and skew 0.469 ns at ss, clock transition 120.57 ps at tt, 68.71 mW (clock 13.51), idle 9.39%, current density 0.893; ECO: SIGNOFF PASS, 30 checks, every project check passing: setup +0.073 ns, insertion 4.156 to 4.763 ns, skew 0.519 ns, clock transition 127.04 ps, 70.24 mW, spares unchanged, current density 0.908; not delivered (RTL before the ABORTS mend)
     - +0.582 at sign-off
     - 0 at sign-off
     - +0.032 ff at sign-off
     - 0, 6.76 m (run 35's global route)
     - 0 (router), drc and lvs pass
     - 0.979 (sign-off's cell area)
   * - 37 (layout of 17390cf with the ABORTS mend, twelve threads; record 37)
     - frozen layout: SIGNOFF PASS, 29 checks, every project check passing, views read back; ECO: SIGNOFF FAIL, slack failed, one endpoint -0.0016 ns at ss (u_adapt lane 0 correlation); not delivered
     - +0.505 at sign-off
     - 0 at sign-off
     - +0.012 ff at sign-off
     - 0, 6.78 m
     - 0 (router), drc and lvs pass
     - see record
   * - 38 (ECO's third round, 2a4f653, on run 37's ECO; record 38-release-1.4, release 1.4)
     - ECO: SIGNOFF PASS, 30 checks, every project check passing, views read back; with run 37's frozen layout, release 1.4: setup +0.059 ns, hold +0.050 ns at ff, insertion 4.219 to 4.691 ns, skew 0.472 ns at ss, clock transition 122.64 ps at tt, 70.07 mW, spares unchanged, current density 0.907; a whole make eco at 2a4f653 wrote the same database
     - +0.059 at sign-off
     - 0 at sign-off
     - +0.050 ff at sign-off
     - as run 37
     - 0 (router), drc and lvs pass
     - 1.006 (sign-off's cell area)
   * - 39 (release run of 1850a33: one make signoff, twelve threads; record 39-release-run, release 1.4)
     - frozen layout and ECO: SIGNOFF PASS, 29 and 30 checks, every project check passing on both, both sets of views read back; every figure equal to runs 37 and 38 and runs/signoff.csv rewritten unchanged
     - +0.505 frozen, +0.059 ECO, at sign-off
     - 0 at sign-off
     - +0.012 frozen, +0.050 ECO, ff at sign-off
     - 0, 6.78 m
     - 0 (router), drc and lvs pass
     - 0.980 frozen, 1.006 ECO (sign-off's cell area)
