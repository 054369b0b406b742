Release 1.1: the release run of abb9182
=======================================

Run 21 is the release run of release 1.1: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
abb9182, checked out beside the locked limits so that the sign-off command compared them, with an empty build
folder, at the flow's pinned eight threads. It started at 16:15 and ended at 20:51 (4 h 36 min) with exit
status 0. Other work shared the machine: the kit-update ECO of run 20's layout and its sign-off (seven threads) during synthesis to detailed
routing, the analysis of the global-route estimate below (one thread each), and run 22 (the branch-first
balance, five to seven threads) during the views and the ECO. No other sign-off ran beside either of the
release run's own sign-offs, after the routing check of release 1.0's ECO was killed for memory in run 18;
run 22's last project check (one session of the SRAM data-output load) ended two minutes into the ECO's
sign-off.

abb9182 holds release 1.0's RTL (8a9c329), checks and ECO round, and adds the post-route clock balance on
extracted arrivals (9bbe371, record 19); its ``signoff/pending`` is empty.

Frozen layout
-------------

The flow rebuilt the layout of run 20 (the balance of 9bbe371 on run 17's base layout, at seven threads): the
base layout came out as release 1.0's (global routing 6.74 m with no overflow; the flow's SPEF of both corners
the same as run 20's but for the header's date), and the repair round took the same steps to the same figures: one clock leaf driver
sized up, 874 lift buffers in two rounds (624 and 250 leaves, 0.205 ns each on average), 13 hold buffers, 7
diodes, 0 routing violations, setup +0.229 ns at ss and hold +0.004 ns at ff on the kit's extraction. Sign-off
recorded the same figures as run 20 (setup, hold, power, cell area, wire length). The databases themselves
were not compared. Times: synthesis 1.5 min, global placement 3.6 min, the tree 7.2 min, global route and its
repairs 24 min, detailed route 1 h 12 min, the repair round 21 min; the routed base layout was written at
18:11 and the frozen one at 18:35.

**SIGNOFF PASS moire_tx: 29 checks passed**, the lock among them, with frozen, rebuilt, levels, faults and
record not applicable (``--record`` writes the record rather than comparing it). The project's checks on the
frozen database and sign-off's extracted parasitics all pass.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Release 1.0 (run 18, feb75ba)
     - Release 1.1 (run 21, abb9182)
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - Setup at ss, func (worst path)
     - +0.246 ns
     - +0.227 ns (``u_ingress/u_read_engine/term_address[6]`` to ``u_adapt/bank/candidate[0][3]``)
     - >= 0
   * - Hold at ss / tt / ff
     - +0.185 / +0.047 / +0.010 ns
     - +0.162 / +0.057 / +0.005 ns
     - >= 0
   * - clk_core skew at ss / tt / ff, func and shift (project check)
     - 0.820 / 0.483 / 0.332 ns: missed
     - **0.453 / 0.298 / 0.205 ns: met** (8.119 to 8.571 ns at ss)
     - 0.6 (aim 0.45)
   * - Port clock skew at ss, clk_core (sign-off)
     - 0.389 ns
     - 0.178 ns
     - 0.5
   * - Clock transition at the registers, tt
     - 131.75 ps
     - 131.89 ps (``u_adapt/bank/term[40].complex.imag_value[0]``)
     - 150 ps
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over (worst slew 0.9945 ns at ss on an antenna diode's net)
     - 1.0 ns and Liberty's limits
   * - Power at full load, tt (clock network)
     - 78.09 mW (20.24)
     - 82.84 mW (24.99)
     - -
   * - Idle power against full load (project check)
     - 12.64%
     - 13.18% (8.651 mW idle, 65.630 mW at full load, standard cells)
     - 15%
   * - Hold-buffer area (project check)
     - 2.07%
     - 2.03% (4,004 buffers, 20,054 um2)
     - 8%, frozen aim 3.5%
   * - IR drop, worst rail
     - 5.04 mV
     - 5.49 mV (0.31%, VSS)
     - 2%
   * - Cell area; wire length
     - 0.971 mm2; 5.15 m
     - 0.990 mm2; 5.16 m
     - -
   * - SRAM data-output load (project check)
     - 5.25 fF
     - 5.25 fF worst of 224 pins (``u_dpd/u_t2/u_macro/dout0[3]``)
     - 24.61 fF
   * - Floorplan, scan flush, four-state reset (project checks)
     - pass
     - pass (9 chains in 1,922 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown)
     - pass
   * - Antennas, routing, drc, lvs, rtl, gatesim
     - pass
     - pass (0 antenna nets, 0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, 24 of 24 tests)
     - pass

``make views`` built the frozen views and read them back on all 144 port bits (428 s).

The worst paths of each mode are in ``21-worst-paths.txt``. The flow's final report pictures of the frozen
layout, reduced to 900 pixels, are ``21-routed-layout.png``, ``21-clock-tree.png`` and
``21-routing-congestion.png``.

Kit-update ECO
--------------

While the release run built its layout, the ECO of run 20's layout (run 20e: ``make eco`` and ``make
eco-signoff`` at seven threads in run 20's clone of 9bbe371, whose ECO round is feb75ba's) passed every
sign-off check but the record of power (84.53 mW against release 1.0's 79.75), clocks and electrical among
them, with setup +0.003 ns at ss; the lock did not apply in that clone. In run 21 the ECO took the same steps
on the same frozen layout, to the same sign-off figures (setup, hold, power, cell area):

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
     - 155, 0, 3,403, 2,223 (release 1.0: 159, 0, 3,400, 2,216)
     - 8,754
     - -0.418 to +0.007; 60 slew violators before, 84 after timing repair, 22 nets repaired 40% under the limit
     - 0 violations in the first session
   * - 2 (round 1's layout, extracted again)
     - none left
     - 9, 0, 10, 6
     - 40
     - -0.198 to +0.005; 55 slew violators, 9 nets repaired
     - one DRT-1231 at ``u_ifft/_17098_/B`` (as in release 1.0), listed; second session 0 violations

**SIGNOFF PASS moire_tx_eco: 30 checks passed**, the lock among them, with rebuilt, levels, faults and record
not applicable. Its routing check passed (6 of 6 items).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction with the updated kit)
     - Release 1.0 ECO (run 18)
     - Release 1.1 ECO (run 21)
   * - Sign-off verdict in the release run
     - SIGNOFF FAIL (routing check killed for memory); 31 checks pass when run again alone
     - SIGNOFF PASS, 30 checks
   * - Setup at ss; hold at ss / tt / ff
     - +0.006 ns; +0.251 / +0.083 / +0.050 ns
     - +0.003 ns (the same path as the frozen layout's); +0.262 / +0.105 / +0.050 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.837 / 0.516 / 0.356 ns: missed
     - **0.506 / 0.328 / 0.226 ns: met** (8.252 to 8.758 ns at ss)
   * - Port clock skew at ss, clk_core
     - 0.382 ns
     - 0.195 ns
   * - Clock transition at the registers, tt
     - 143.96 ps
     - 143.94 ps
   * - Slew, capacitance
     - 0 pins over
     - 0 pins over (worst slew 0.9915 ns at ss)
   * - Power at full load, tt (clock network)
     - 79.76 mW
     - 84.53 mW (25.64)
   * - Idle power against full load (project check)
     - 12.36%
     - 12.91% (8.803 mW idle, 68.189 mW at full load, standard cells)
   * - Hold-buffer area (project check, limit 8%)
     - 2.08%
     - 2.03% (4,131 buffers)
   * - IR drop, worst rail
     - 5.10 mV
     - 5.54 mV (0.31%)
   * - Cell area
     - 0.998 mm2
     - 1.017 mm2
   * - Banned cells, frozen SRAMs and grid, scan flush, four-state reset, SRAM data-output load (project checks)
     - pass (5.38 fF worst dout)
     - pass: no banned instance (3,384 replaced), SRAMs and every special wire as frozen, 9 chains flushed in 1,922 cycles, no output unknown after reset, 5.40 fF worst dout
   * - Antennas, routing, drc, lvs, rtl, gatesim
     - pass, but the routing check's router was killed for memory in the release run
     - pass

``make views-eco`` built the ECO's views and read them back on all 144 port bits (489 s).

Hold at ff before the round: the global-route estimate
------------------------------------------------------

The flow's own hold repair runs after global routing on the global-route estimate of every net, with a margin
of 0.05 ns, and the post-route repair round repairs hold again on the kit's extraction. On run 21's base layout
the two read differently. Both scripts below ran on run 21's databases of the base variant, ``5_1_grt.odb``
with the global routes stored in it and ``6_final.odb`` with the flow's extraction (``6_2_extract_slow.spef``,
``6_2_extract_fast.spef``, which matched sign-off's clock arrivals within 3 ps in record 19), one thread each,
in the flow's own constraints (mode ``flow``, scan enable free). ``scripts/hold_compare.tcl`` (both corners loaded, as in the flow) read fast-corner
hold at +0.038 ns on the global-route database and -0.023 ns on the routed one with its extraction. All 17
endpoints under zero on the extraction are scan-shift inputs of accumulator-bank registers, launched from the
bank's candidate and term-data registers (14), the mapper, the ingress write pointer and the shaper. On those
17 paths the estimate read hold 0.054 to 0.100 ns better than the extraction (0.074 on average): it put the
launching register's output 0.277 ns later on average and the capture clock 0.218 ns later, so that the
clocks alone account for 0.038 to 0.082 ns of the difference, and the data wire for the remaining 0.015 ns.

``scripts/clock_net_compare.tcl`` and ``scripts/clock_net_compare.py`` set the clk_core tree's nets side by
side at ss, estimated from the global routes and extracted (the same 3,860 nets):

.. list-table::
   :header-rows: 1

   * - Driver cell
     - Nets
     - Wire capacitance, estimate / extracted (mean, fF)
     - Median ratio
     - Driver delay, estimate less extracted (mean)
   * - clkbuf_16
     - 2,290
     - 45.9 / 43.9
     - 1.07
     - +4.6 ps
   * - clkbuf_2 (the tree's pads)
     - 1,168
     - 2.8 / 1.6
     - 2.08
     - +11.6 ps
   * - sdlclkp_2 (clock gates)
     - 204
     - 3.1 / 1.8
     - 2.00
     - +12.2 ps
   * - clkbuf_8
     - 111
     - 37.6 / 35.0
     - 1.11
     - +8.7 ps
   * - clkbuf_4
     - 87
     - 11.9 / 10.3
     - 1.18
     - +12.2 ps

The estimate puts every driver's output 0.035 to 0.459 ns later than the extraction (0.229 ns on average),
and the sinks 8.004 to 8.844 ns against 7.748 to 8.595 ns; its skew, 0.839 ns, is close to the extraction's
0.847. The short nets between pads and gates carry about twice their extracted capacitance, so a branch that
passes through more pad links and gates is estimated later than one through fewer, and a hold path launched
from such a branch into another one reads better than it routes. With 0.05 ns of margin the flow's
repair leaves such paths at -0.023 ns once extracted, and the round repairs them on the extraction (13 buffers
in run 21, after the balance has moved the leaves). Hold at ff is therefore closed by the round, not by the flow's own
repair after global routing. Two fixes follow from this and neither was run: a hold margin
at global route that covers the estimate's error (at least 0.10 ns on these paths, against 0.05), at the cost
of more hold buffers, or an estimate of the short clock nets that matches extraction. The round repairs hold in any case,
since its balance moves the leaves after routing.

Run 22: branch pads before the leaf balance (a trial)
-----------------------------------------------------

The balance of release 1.1 lifts 874 leaves, each with a buffer of its driver's cell, which raises the clock
network's power at full load from 20.24 to 24.99 mW. Run 22 tried lifting whole gated branches first: the
tree's own branch padding (``scripts/clock_branches.tcl``, its clkbuf_2 links on a gate's clock input or after
the gate, with its leaf padding left out), then the leaf balance on what stayed short. It ran the repair round
(``make repair NUM_CORES=7``) in a scratch clone of abb9182 with that change, on a copy of run 20's base
layout (run 17's, as in run 21), and then ``make signoff-run NUM_CORES=5`` without ``--record``, beside run
21's views and ECO. The change is not committed; the clone is not a clean-checkout run.

The branch padding added 61 links in two rounds (35 and 23 branches); the leaf balance then lifted 235 and 59
leaves, 294 in all against 874, to the same estimate of 8.109 to 8.568 ns at ss (0.460 ns). The round
inserted 11 hold buffers on its estimate and routed to 0 violations; on the kit's extraction after routing it
read setup +0.254 ns at ss and hold -0.022 ns at ff.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction)
     - Run 21 (leaf balance)
     - Run 22 (branch pads, then leaves)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on slack (and on record, against release 1.0's figures)
   * - Hold at ff / tt / ss
     - +0.005 / +0.057 / +0.162 ns
     - **-0.025** / +0.004 / +0.059 ns (7 endpoints at ff, 0.100 ns in all, scan inputs of
       ``u_dpd/line`` from ``u_dpd/stage``)
   * - Setup at ss
     - +0.227 ns
     - +0.251 ns
   * - clk_core skew at ss / tt / ff
     - 0.453 / 0.298 / 0.205 ns
     - 0.467 / 0.309 / 0.214 ns
   * - Power at full load, tt (clock network)
     - 82.84 mW (24.99)
     - 80.98 mW (23.13)
   * - Standard cells at full load, in idle; ratio
     - 65.63 mW, 8.651 mW; 13.18%
     - 61.75 mW, 8.651 mW; 14.01%
   * - Cell area
     - 0.990 mm2
     - 0.976 mm2

The branch pads cut the balance's cost in clock power by about 40% (1.86 mW at full load), but not in idle,
where the gated branches stop and only the free-running leaves, lifted alike in both runs, keep toggling; the
ratio of idle to full load therefore rose. The hold misses lie on paths launched from padded branches. The
pads' nets, estimated from placement until the round routes them, read slower than they route, as the
short clock nets of the global-route estimate do (above), so the round's hold repair saw those launches later
than they came. The round has no hold repair after its routing, so the misses stay. The change was not taken
into the flow.

Exit status and what stays open
-------------------------------

``make signoff`` exited with status 0: both verdicts are SIGNOFF PASS, with the locked limits compared, and
every project check on both databases passed. Nothing is open in ``signoff/pending``. ``runs/signoff.csv``
holds the release run's record of both databases.

Two weaknesses showed in the run's own folders, neither in a verdict. The clock-skew check named its report
folder from the database's resolved path, so in this clone, whose build folder is a link to a folder of
another name, the ECO's report (``build/clock-skew/6_final``) replaced the frozen layout's; both tables stand
in the run's log, from which the figures above were taken. The four-state reset and scan flush simulations
named theirs by the file alone, so the ECO's replaced the frozen layout's in every ``make signoff``. The
scripts now name them by the build folder's first level and the file (``flow-6_final``, ``eco-6_final``), on
main after abb9182; release 1.1 keeps the old names. After that change the four-state reset and scan flush
tests on bad inputs passed on run 21's placed database, and the clock-skew test on bad inputs
(``tests/flow/test_clock_skew.sh``, not part of CI) passed on a copy of run 21's frozen database. On run 21's
tree-stage database (``4_cts.odb``) that test fails: its intact copy reads 0.701 ns of skew at ss on placement
parasitics, over the limit, and with the base folder's ``route.guide`` beside it the check stops on GRT-0234,
since those guides belong to a later stage. The tree meets the limit only after the post-route balance.

Not run: the sign-off command with ``--release``; a second release run on another machine.
