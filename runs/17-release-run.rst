Release run: the frozen layout and the kit-update ECO from one clean checkout
=============================================================================

Run 17 is the first run of ``make signoff`` to both verdicts. It ran in a clean clone of the repository
with an empty build folder at eight threads: ``make routed`` on a644b92 (synthesis to the routed base layout),
then ``make signoff SIGNOFF_ARGS=--record`` on e23388d, whose new commits changed only the post-route repair
round, the routing retry and the sign-off target; the stages that ``make routed`` had built were up to date and
were not run again. ``make signoff`` ran the repair round, the frozen sign-off and
the project's checks, the frozen views, the ECO, the ECO sign-off and its checks, and the ECO views, in 2 h 35
min, and ended with exit status 2 because the project's clock-skew checks failed and both sign-off runs failed
on stale open-item rows (below). The RTL is 8a9c329's. Unlike run 15, the SRAM data-output buffers were placed FIRM in
their pins' gcell columns (f5807eb).

Base layout
-----------

Run 17 follows run 15 closely from the same netlist and scripts: global placement ended at 3.60 m of HPWL
(3.59 m), global routing at 6.74 m with no overflow (the same), and detailed routing at 5.15 m of wire
(5.14 m) with 0 violations after 70 minutes (77). ``make routed`` took 1 h 52 min: synthesis 1.6 min,
placement 5.2, clock tree 6.8, detailed route 70 with its antenna rounds, final 3.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - HPWL at the end of global placement
     - 3.59 m
     - 3.60 m
   * - clk_core skew after the tree's last padding, placement parasitics, ss / ff
     - 0.616 / 0.224
     - 0.689 / 0.244
   * - Insertion delay at ss after the tree
     - 8.12 to 8.74
     - 8.29 to 8.98
   * - Global-route wirelength, overflow
     - 6.74 m, 0
     - 6.74 m, 0
   * - Antenna diodes at global route
     - 5,741
     - 5,691
   * - Detailed route: wire, time
     - 5.14 m, 77 min
     - 5.15 m, 70 min
   * - On the kit's extraction before the repair round: setup at ss, hold at ff
     - +0.145, -0.038
     - +0.249, -0.023
   * - Slew violators, antenna nets before the round
     - 2, 1
     - 0, 0

Post-route repair round
-----------------------

Run 15's round had stopped on DRT-1231 (a pin without an access point) at the reset pin of
``u_ingress/u_register_file/discards[7]``, a net that it had not touched, and the route restarted in the
same session kept 97 (then 9) violations left from the stopped pass. In a fresh session on run 15's base
layout, with that net's wires taken off before routing and nothing else changed, detailed routing ended at 0
violations. The round now stops its session on DRT-1231 after listing the pin's net, writes no database, and
``flow/access_retry.sh`` runs it again in a new session that takes the listed nets' wires off with the nets
that the round changed (``flow/access_nets.tcl``, up to four sessions, repeated only while a session lists a
new net). The kit-update ECO's rounds use the same retry. ``tests/flow/test_access_retry.sh`` is its test on
bad input, and fails on a retry loop cut to one attempt.

The round then took on the three other misses of run 15's base sign-off. Each form was tried on run 15's base
layout at six threads (``make repair NUM_CORES=6``):

.. list-table::
   :header-rows: 1

   * - Form
     - Changes
     - Sessions
     - After the round, kit's extraction: setup ss, hold ss / ff
     - Slew violators, antenna nets
   * - a: hold only (the round of a644b92 with the retry)
     - 23 cells, 46 nets
     - 2 (DRT-1231 on the first)
     - +0.145, +0.156 / +0.010
     - 2, 1
   * - b: a, plus clock leaves over 0.225 ns at ss sized up or split, slew nets repaired alone, every antenna
       net repaired
     - 69 cells, 134 nets; 2 leaves split, 2 drivers sized up, 64 hold buffers; 2 antenna nets in a second route
     - 2
     - +0.247, -0.162 / -0.109
     - 1, 0
   * - c: b without splits
     - 47 cells, 92 nets
     - 2
     - +0.237, +0.154 / +0.009
     - 1, 0
   * - d: c, slew nets repaired 40% under their limit
     - 49 cells, 95 nets; 44 hold buffers, 2 buffers on the 2 slew nets
     - see below
     - see below
     - see below

Form b split the read engine's clock leaf (``clknet_4_15_0_clk_core_free``, a clkbuf_16 whose ten registers
spread over 536 by 326 um, 238 ps at tt at sign-off). Its new buffer and half-leaf were estimated from
placement until they were routed, and the routed split reached the read engine's registers up to 0.5 ns later
than before: hold at ss fell to -0.162 ns on their scan inputs, which the round's hold repair, working on the
estimate, had not seen. Splits are therefore off in the round (form c); the tree's own repair after the tree
still splits. The slew net that form c left is T3's ``addr0[4]``: a buf_6 600 um from the SRAM pin, with 33
antenna diodes on the net. With the flow's 20% slew margin the repair judged it met on its placement estimate
and left it, and it read 1.03 ns again once routed, so nets already over the limit on extracted parasitics are
repaired 40% under it (form d, e23388d).

The leaf limit of 0.225 ns at ss stands for sign-off's 150 ps at tt: on sign-off's extracted nets of run 15's
base layout the slow corner read the register clock pins over 150 ps at tt at 1.58 to 1.66 times the typical
figure (150 ps x 1.58, less 5%).

Run 17's round (form d) found no slew violator and no antenna net, sized up one leaf driver, inserted 28 hold
buffers (29 cells and 58 nets changed) and routed to 0 violations in its first session, with no DRT-1231.
On the kit's extraction afterwards: setup +0.249 ns at ss, hold +0.068 ns at ss and +0.011 ns at ff.

Frozen layout at sign-off
-------------------------

``make signoff`` ran ``signoff run signoff/moire_tx.toml --record`` at eight threads on the frozen layout.
Every check of the tool passed on the design: timing in both modes at all three corners, electrical limits,
clocks, antennas, drc (3 of 3, 29 minutes), lvs, the comparison with the RTL (7 of 7), the gate-level bench
(24 of 24), IR drop, power, routing, macros, grid, parasitics, crossings, structure, coverage and mutants. The
verdict was SIGNOFF FAIL only because the open-items file of e23388d still held rows for slack, electrical,
clocks, antenna and record, under which nothing failed any more, and the tool fails such a row. The rows
were removed (3dce9e6), and the tool was run again on the same layout in the same clone with ``--record`` and
five threads (``--out build/signoff/moire_tx-record``): **SIGNOFF PASS moire_tx, 28 checks passed** in 29
minutes, with lock, frozen, rebuilt, levels, faults and record not applicable (the clone has no locked limits
beside it, so the lock was compared in the work tree with ``signoff lock``, which passed; record wrote its 19
figures to ``runs/signoff.csv``). The project's checks below ran once, in the first pass, on the same database
and the tool's extracted nets; the second pass extracted the same layout again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 base layout
     - Run 17 frozen layout
   * - Setup WNS, ss / tt / ff (func)
     - +0.143 / +3.640 / +4.639
     - +0.246 / +3.704 / +4.505
   * - Hold WNS, ss / tt / ff
     - +0.124 / -0.008 / -0.039
     - +0.185 / +0.047 / +0.010
   * - Slew pins over 1.0 ns at ss, worst
     - 2, 1.032 ns
     - 0, 0.9945 ns (an antenna diode's pin)
   * - Clock pins over 150 ps at tt, worst
     - 3, 238 ps
     - 0, 131.75 ps
   * - clk_core port skew at ss (limit 0.5 ns)
     - 0.329
     - 0.389
   * - Antenna nets over the rule
     - 1
     - 0
   * - Cell area, utilization
     - 0.966 mm2, 49.6%
     - 0.971 mm2, 49.7%
   * - Routed wire, vias
     - 5.14 m, 768,831
     - 5.15 m, 771,342
   * - Power at full load (tt, workload), IR drop
     - 78.1 mW, 0.28% (5.05 mV)
     - 78.09 mW, 0.28% (5.04 mV on VSS, 4.65 mV on VDD)
   * - Comparison with the RTL
     - 7 of 7
     - 7 of 7 (411 of 45,690 compare points on 64 random runs of 20,000 cycles rather than proof, a note of
       the tool's)

The project's checks on the frozen layout with sign-off's extracted nets:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15 base layout
     - Run 17 frozen layout
   * - clk_core skew, ss / tt / ff
     - 0.796 / 0.443 / 0.315
     - 0.820 / 0.483 / 0.332, fails against 0.6
   * - Insertion delay at ss
     - 7.61 to 8.41
     - 7.75 to 8.57
   * - SRAM data-output load, worst
     - 7.97 fF
     - 5.25 fF (T2 ``dout0[3]``), passes against 24.61
   * - Hold-buffer area
     - 1.64%
     - 2.07% (4,019 buffers), passes against the frozen aim of 3.5%
   * - Scan flush
     - 9 chains, 1,922 cycles
     - 9 chains, 1,922 cycles, passes
   * - Four-state reset
     - passes
     - passes
   * - Floorplan and utilization (placed database)
     - passes
     - passes (46.5%)
   * - Idle power against full load
     - 12.27%
     - 12.64% (7.43 mW idle, 58.76 mW at full load, standard cells), passes

The worst paths of each mode are in ``17-worst-paths.txt``. The flow's final report pictures of the frozen
layout, reduced to 900 pixels, are ``17-routed-layout.png``, ``17-clock-tree.png`` and
``17-routing-congestion.png``.

Clock skew
----------

Skew stays the one miss of the frozen layout: 0.820 ns at ss against 0.6 (aim 0.45). On run 15's base layout
the 14,736 register and SRAM clock pins of clk_core spread from 7.61 to 8.41 ns at ss on sign-off's nets; 575
pins arrive before 7.7 ns and 343 after 8.3 ns. The late end is the adaptation unit's gated branch (the bank
words' leaves, up to 8.41 ns) and three leaves of the free branch; the early end lies on 353 leaves with 3,279
pins under 7.85 ns. Meeting 0.6 ns on extracted nets would take either the bank's gated branch shortened by
about 0.2 ns or some 350 early leaves delayed, each a change to the tree with new routing of its leaves and new
hold and setup repair. Neither was tried: the padded tree (runs 05 to 17) and the trunk with tapped branches
(run 14 record, 1.026 ns after the tree) are the two attempts so far.

Kit-update ECO
--------------

``make eco`` ran on the frozen layout of run 17 with the updated kit that ``eco/kit_update.py`` wrote to
``build/eco/kit``. The bulletin as applied:

.. list-table::
   :header-rows: 1

   * - File
     - Entries changed
   * - Technology LEF
     - met1, met2 and met3: CAPACITANCE CPERSQDIST and EDGECAPACITANCE x1.12 (met1 25.7784e-6 to 28.8718e-6
       pF/um2 and 40.567e-6 to 45.435e-6 pF/um)
   * - OpenRCX rules, min, nom and max, and the flow's pattern rules
     - met1, met2 and met3 coupling and fringe values x1.12 (344, 366 and 340 values in 14, 15 and 14 tables of
       each file)
   * - Layer estimate (``setRC.tcl``)
     - met1, met2 and met3 ``set_layer_rc -capacitance`` x1.12
   * - Banned cells
     - 18 cells in 7 families (``dlygate4sd``, ``dlymetal6s``, ``clkdlybuf4s``, ``xor2_1``, ``xnor2_1``,
       ``xor3_1``, ``mux4_1``)

On the updated rules the frozen layout read setup -0.398 ns at ss and 60 slew violators (the ECO's own
extraction). The ECO's rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Banned cells replaced
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup at ss before and after repair (estimate)
     - Route
   * - 1 (frozen layout)
     - 2,875 xor2_1 to xor2_2, 509 xnor2_1 to xnor2_2
     - 148, 0, 3,398, 2,214
     - 8,742
     - -0.398 to +0.008; 84 slew violators, 22 nets repaired alone
     - 0 violations, 68 of 3,922 clock nets with other wires
   * - 2 (round 1's layout, extracted again)
     - none left
     - 5, 0, 10, 2
     - 38
     - -0.150 to +0.006; 54 slew violators, 8 nets repaired alone
     - one DRT-1231 at ``u_ifft/_17098_/B``, listed; second session 0 violations, 1 clock net with other wires

Banned instances by family, ``eco/check_banned.sh``:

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

``eco/check_frozen.sh`` found the 7 SRAM instances with their 865 pins, orientations and places, and every
special wire and via on met1 to met5 (993, 24,160, 24,160, 150 and 43 wires; 24,160, 24,160, 24,160 and
1,458 vias) as frozen, and the sign-off command's frozen check passed on ports, logic, pins, pin order,
outline, met5 and via4 (0 changes each).

ECO layout at sign-off
----------------------

``make eco-signoff`` ran ``signoff run signoff/moire_tx_eco.toml --record`` at eight threads. The design passes
every check but electrical: 10 pins over the 1.0 ns slew limit at ss, worst 1.04 ns, inputs of
``u_adapt/lane[0].correlation``, although the second round's estimate after its repair showed no slew
violator (the placement estimate of repaired nets read low on run 15's SRAM address net too, where the frozen
flow's repair round now aims 40% under the limit; the ECO's round still aims 20% under). The verdict was SIGNOFF FAIL, since the open-item rows of run 13's ECO
for slack, clocks, antenna and rtl no longer had a failure under them, and electrical was OPEN. Those rows were
removed (426a86f) and the sign-off was run again on the same layout with ``--record`` and six threads
(``--out build/eco/signoff-record``): **SIGNOFF OPEN moire_tx_eco, 28 checks passed, electrical open**, in 31 minutes; its 19 figures went to
``runs/signoff.csv`` beside the frozen ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, installed kit
     - ECO layout, updated kit
   * - Setup WNS at ss / tt / ff (func)
     - +0.246 / +3.704 / +4.505
     - +0.006 / +3.625 / +4.493
   * - Setup WNS at ss (shift)
     - +4.432
     - +4.200
   * - Hold WNS at ss / tt / ff
     - +0.185 / +0.047 / +0.010
     - +0.251 / +0.084 / +0.050
   * - Slew pins over 1.0 ns at ss
     - 0
     - 10 (1.04 ns): missed
   * - Capacitance pins over their limit
     - 0
     - 0
   * - Clock transition at tt, worst
     - 131.75 ps
     - 143.96 ps
   * - clk_core port skew at ss
     - 0.389
     - 0.381
   * - clk_core skew, ss / tt / ff (project check)
     - 0.820 / 0.483 / 0.332
     - 0.837 / 0.516 / 0.356: missed
   * - Antenna nets, drc, lvs
     - 0, pass, pass
     - 0, pass (3 of 3), pass
   * - Comparison with the RTL, gate-level bench
     - 7 of 7, 24 of 24
     - passes, 24 of 24
   * - Cell area, utilization
     - 0.971 mm2, 49.7%
     - 0.997 mm2, 50.2%
   * - Routed wire, vias
     - 5.15 m, 771,342
     - 5.16 m, 773,048
   * - Power at full load (tt), IR drop worst
     - 78.09 mW, 5.04 mV (0.28%)
     - 79.75 mW, 5.10 mV (0.28%)
   * - Hold-buffer area (project check)
     - 2.07%
     - 2.08%, passes against 8%
   * - Idle power against full load (project check)
     - 12.64%
     - 12.36% (7.57 mW idle, 61.28 mW at full load, standard cells), passes
   * - Scan flush, four-state reset (project checks)
     - pass, pass
     - pass (9 chains, 1,922 cycles), pass

Hand-off views
--------------

``make views`` and ``make views-eco`` ran inside ``make signoff`` at two threads, one session a step. Each set
has 20 files (0.59 GB): GDS, abstract LEF, both netlists, SPEF at three corners, SDC and Liberty for both modes
at three corners. The read-back passed on both: 144 port bits in the LEF and every Liberty, 140 with arcs to a
clock and ``scan_en`` and ``test_mode`` without, and every connected net of the netlist in each SPEF (105,141 in
the frozen set). Frozen set 441 s, ECO set 484 s.

What failed or went unchecked
-----------------------------

- ``make signoff`` itself exits with a failure while a project check fails: clock skew fails on both
  databases (0.820 and 0.837 ns at ss against 0.6).
- The ECO layout's electrical check stays open on 10 slew pins; the ECO was not run again with a wider slew
  target for the nets it repairs.
- The project's SRAM data-output check (the Liberty limit less 12%) is not among the ECO's checks; sign-off's
  electrical check finds no pin over its capacitance limit on the ECO layout, the data outputs included, but
  without that margin.
- The release clone had no locked limits beside it, so the tool's lock check was not applicable there;
  ``signoff lock`` in the work tree passed on the same files.
- The frozen sign-off's second pass re-extracted the layout; the project's checks were not run again on its
  parasitics.
