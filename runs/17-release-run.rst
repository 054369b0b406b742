Release run: the frozen layout and the kit-update ECO from one clean checkout
=============================================================================

Run 17 is the first run of ``make signoff`` to both verdicts. It ran in a clean clone of the repository
with an empty build folder at eight threads: ``make routed`` on a644b92 (synthesis to the routed base layout),
then ``make signoff SIGNOFF_ARGS=--record`` on e23388d, whose new commits changed only the post-route repair
round, the routing retry and the sign-off target. The stages that ``make routed`` had built were up to date
and were not run again. The RTL is 8a9c329's. Unlike run 15, the SRAM data-output buffers were placed FIRM in
their pins' gcell columns (f5807eb).

Base layout
-----------

Run 17 follows run 15 closely from the same netlist and scripts: global placement ended at 3.60 m of HPWL
(3.59 m), global routing at 6.74 m with no overflow (the same), and detailed routing at 5.15 m of wire
(5.14 m) with 0 violations after 70 minutes (77). Stage times: synthesis 1.6 min, placement 5.2, clock tree
6.8, detailed route 70, final 3.2.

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
