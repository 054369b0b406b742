Release 1.0: the release run of feb75ba
=======================================

Run 18 is the release run of release 1.0: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
feb75ba, checked out beside the locked limits so that the sign-off command compared them, with an empty build
folder, at the flow's pinned eight threads. It started at 10:15 and ended at 15:18 (5 h 03 min). Other runs
shared the machine during it: the post-route balance's trials and runs 19 and 20 at seven threads.

feb75ba holds run 17's flow, RTL (8a9c329) and checks, with two changes to the kit-update ECO: its slew repair
now takes the nets over a limit before each round as well as after the round's timing repair, aiming 40% under
the limit as the frozen flow's post-route round does, and its checks include the SRAM data-output load. Its
open items were the two clock-skew rows.

Frozen layout
-------------

The flow rebuilt run 17's frozen layout, as far as its logs and sign-off's figures show: global routing at 6.74 m with no overflow, the post-route
round from setup +0.249 ns at ss and hold -0.023 ns at ff (28 endpoints) to the same 29 changed cells and 58
nets, and the same sign-off figures, so ``runs/signoff.csv`` kept its moire_tx rows unchanged. The
databases themselves were not compared. Synthesis to
the routed base layout took 2 h 05 min, the repair round 13 min.

**SIGNOFF PASS moire_tx: 29 checks passed**, the lock among them, with frozen, rebuilt, levels, faults and
record not applicable. Setup +0.246 ns at ss, hold +0.010 ns at ff, no slew, capacitance, clock-transition
(131.75 ps) or antenna violation, drc 3 of 3, lvs, rtl 7 of 7, gatesim 24 of 24, IR drop 5.04 mV, 78.09 mW.
The project's checks: floorplan, scan flush (9 chains, 1,922 cycles), four-state reset, idle power 12.64%,
hold-buffer area 2.07% and SRAM data-output load 5.25 fF pass; clock skew fails, 0.820 ns at ss (0.483 tt,
0.332 ff), open. ``make views`` built the frozen views and read them back on all 144 port bits (500 s), and ``make views-eco``
those of the ECO (530 s).

Kit-update ECO
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Banned cells replaced
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup at ss before and after repair (estimate); slew
     - Route
   * - 1 (frozen layout)
     - 2,875 xor2_1 to xor2_2, 509 xnor2_1 to xnor2_2
     - 159, 0, 3,400, 2,216 (run 17: 148, 0, 3,398, 2,214)
     - 8,755
     - -0.398 to +0.008; 84 slew violators after timing repair, 22 nets repaired 40% under the limit
     - 0 violations in the first session
   * - 2 (round 1's layout, extracted again)
     - none left
     - 10, 0, 9, 4
     - 40
     - -0.152 to +0.006; 55 slew violators before, 9 nets repaired (the net of
       ``u_adapt/lane[0].correlation/c_real[11]`` among them, which run 17's round had left)
     - one DRT-1231 at ``u_ifft/_17098_/B`` (as in run 17), listed; second session 0 violations

``signoff run signoff/moire_tx_eco.toml --record`` gave **SIGNOFF FAIL moire_tx_eco: 29 passed; failed:
routing**. The routing check stopped with an error: one of its router sessions (tile 46) exited with -9, and the
kernel log shows an openroad process of 12.4 GB killed for memory, while run 20's sign-off ran its own checks
beside it. A check that cannot run fails, so the ECO is not signed off by this run. Every other check passed:
electrical (no pin over the slew limit, where run 17's ECO left 10 at 1.04 ns), slack (setup +0.006 ns at ss,
hold +0.050 ns at ff), clocks (143.96 ps), antenna, frozen (SRAMs, pins, outline and the met5 and via4 grid as
frozen), drc 3 of 3, lvs, rtl 7 of 7, gatesim 24 of 24, IR drop 5.10 mV, power 79.76 mW.

The routing check alone was run again on the same ECO database, with nothing else in sign-off's routing
phase on the machine (``signoff run signoff/moire_tx_eco.toml --only routing -j 4 --out
build/eco/signoff-routing``): routing passed, 6 of 6 items, in 343 s (SIGNOFF PARTIAL, since every other check
was left out). Then the whole ECO sign-off was run again on the same database and kit, alone on the machine, at
eight threads without ``--record`` (``--out build/eco/signoff-again``, 15:23 to 15:54): **SIGNOFF PASS
moire_tx_eco, 31 checks passed**, lock and record among them (the record compared with the release run's
figures), with rebuilt, levels and faults not applicable.

The project's checks on the ECO database: no banned instance (table below), SRAMs and every special wire as
frozen, clock skew 0.837 ns at ss (0.516 tt, 0.356 ff), failing and open; idle power 12.36% of full load, hold-buffer area 2.08% (limit 8%), scan flush (9 chains, 1,922 cycles), four-state reset and the SRAM data-output load (5.38 fF worst of 224 pins against 24.61) pass.

.. list-table::
   :header-rows: 1

   * - Family
     - Frozen layout
     - ECO layout
   * - dlygate4sd, dlymetal6s, clkdlybuf4s, xor3_1, mux4_1
     - 0
     - 0
   * - xor2_1
     - 2,875
     - 0
   * - xnor2_1
     - 509
     - 0

Exit status and what stays open
-------------------------------

``make signoff`` exited with status 2: the clock-skew checks fail on both databases, and the ECO's sign-off
failed on the routing check's crash. Open in release 1.0: clock skew on both databases (0.820 and 0.837 ns at
ss against 0.6). The ECO database passes sign-off in a run of its own, outside the release run.

Not run: the sign-off command with ``--release`` (the release bars allow nothing open); a second release run on
another machine.
