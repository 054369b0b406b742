Clock balance on extracted arrivals in the post-route repair round
===================================================================

Run 19 is the third attempt at the core clock skew (limit 0.6 ns at every corner and mode, aim 0.45 ns). The
first two were the padded tree (runs 05 to 17: 0.796 ns at ss on run 15's base layout, 0.820 ns on run 17's
frozen layout) and the trunk with tapped branches (run 14 record: 1.026 ns after the tree). Both balance the
tree on placement parasitics; the routed tree then spreads further, and no stage after routing balanced it.

Run 19 ran the post-route repair round (``make repair NUM_CORES=7``) on run 15's base layout in the work tree's
build folder, with the round of 9bbe371, and then the frozen sign-off and the project's checks
(``make signoff-run NUM_CORES=7``, without ``--record``). It is not a clean-checkout run: run 15's base layout
was built by ``make routed`` on 8a9c329's RTL and scripts, as run 17's was, and the thread count was seven
where the flow pins eight.

Cause and method
----------------

On run 15's base layout the flow's own extraction (``flow/extract_corners.tcl``, OpenRCX with the kit's rules)
gave the same clock arrivals as sign-off's: 7.610 to 8.405 ns at ss (0.795 ns of skew) against sign-off's
7.612 to 8.408 (0.796), read by ``scripts/clock_skew.sh`` on both sets of SPEF. The round reads that SPEF, so
it can balance the routed tree on arrivals that sign-off will confirm, with only the nets that it changes
estimated from placement until it routes them.

``flow/clock_balance_routed.tcl`` takes the latest slow-corner arrival of clk_core (8.405 ns, a bank word's
register behind ``u_adapt/bank/term[23].real_gate``) as a ceiling less 0.03 ns, and lifts every leaf whose
earliest pin is more than 0.45 ns under it. A lift is a clock buffer of the leaf driver's own cell (a clkbuf_8
behind a clock gate) between the driver and the leaf's registers and SRAM clock pins, placed at the driver.
The leaf is timed again at once; if its latest pin passes the ceiling, or the paths that its registers launch
keep under 0.15 ns of setup slack, the buffer becomes a clkbuf_16 and, if that misses too, is taken out. Each
round gives a leaf at most one buffer and measures again, and the rounds stop when none is added.

Three forms were started; the first two were stopped at the balance's own estimate:

.. list-table::
   :header-rows: 1

   * - Form
     - Lift
     - Estimate after balancing, clk_core at ss
     - Outcome
   * - a: ``scripts/clock_branches.tcl`` (the tree's own padding) with the extracted arrivals kept
     - 48 branch chains and 287 leaf chains of clkbuf_2 in front of gates and leaf drivers
     - 7.753 to 8.495 ns, 0.742
     - stopped: a link in front of a leaf driver changes the net above it, whose estimate moves every
       sibling leaf; the leaves' wide spreads left no room for a second link
   * - b: a buffer behind each short leaf's driver (``insert_buffer -net``), one measurement a round
     - 684 leaves, then 50
     - 7.859 to 8.683 ns, 0.824
     - stopped: where a leaf net also feeds a clock gate or buffer, the lift took that subtree with it
       (the free branch rose from 8.333 to 8.651 ns)
   * - c: a buffer on the leaf's registers only (``insert_buffer -load_pins``), each leaf timed at once
     - 686 leaves (0.209 ns each on average), then 57 (0.206 ns); none kept by the ceiling or the setup margin
     - 7.955 to 8.405 ns, 0.450
     - routed and signed off (below)

Form c's round
--------------

The round sized up two leaf drivers for clock-pin slew (as run 17's), added the 743 lift buffers, which
brought its own estimate of clk_core skew at ss from 0.894 to 0.450 ns, inserted 18 hold buffers and repaired
two slew nets, then routed 766 changed cells and 1,472 nets incrementally. Its first
session stopped on DRT-1231 at the reset pin of ``u_ingress/u_register_file/discards[7]``, as every fresh
session on run 15's base layout does, and the second routed to 0 violations; two antenna rounds inserted 18
and 13 diodes. On the kit's extraction after the round: setup +0.212 ns at ss, hold +0.188 ns at ss and
+0.008 ns at ff, no slew or capacitance violator.

Sign-off
--------

Sign-off (``signoff run signoff/moire_tx.toml``) passed every check that applies to the design, drc, lvs, the
comparison with the RTL and the gate-level bench among them, and failed only ``record``: the power figure,
83.10 mW, lies outside the tolerance of the 78.09 mW recorded from run 17. The project's checks ran on the same
database and sign-off's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction)
     - Run 15 base layout (sign-off of the base)
     - Run 17 frozen layout (record 17)
     - Run 19 (form c on run 15's base layout)
   * - clk_core skew, ss / tt / ff (project check, limit 0.6)
     - 0.796 / 0.443 / 0.315
     - 0.820 / 0.483 / 0.332
     - **0.449 / 0.286 / 0.192: passes**
   * - clk_core arrival at ss, earliest to latest
     - 7.612 to 8.408 ns
     - 7.75 to 8.57 ns
     - 7.956 to 8.405 ns
   * - Port clock skew at ss (sign-off, limit 0.5)
     - 0.329
     - 0.389
     - 0.220
   * - Setup at ss; hold at ff
     - +0.143; -0.039
     - +0.246; +0.010
     - +0.210; +0.008
   * - Clock transition at the registers, tt (limit 150 ps)
     - 238 ps (3 pins over)
     - 131.75 ps
     - 143.11 ps
   * - Power at full load, tt (clock network)
     - -
     - 78.09 mW (20.24)
     - 83.10 mW (25.28)
   * - Idle power against full load (limit 15%)
     - -
     - 12.64% (7.43 mW idle)
     - 12.38% (8.10 mW idle)
   * - Hold-buffer area (frozen aim 3.5%)
     - -
     - 2.07%
     - 1.62%
   * - IR drop, worst
     - -
     - 5.04 mV
     - 5.54 mV (0.31%)
   * - Cell area, utilisation
     - 0.966 mm2
     - 0.971 mm2, 49.7%
     - 0.983 mm2, 50.0%
   * - SRAM data-output load, scan flush, four-state reset, floorplan
     - -
     - pass
     - pass (5.25 fF worst dout), 9 chains in 1,922 cycles

Kit-update ECO on run 19's frozen layout
----------------------------------------

``make eco`` and ``make eco-signoff`` (seven threads, with the ECO round of feb75ba: slew repair on the nets
over a limit before the round or after its timing repair, 40% under the limit) ran on run 19's frozen layout.
The first round replaced 3,381 banned instances (2,872 xor2_1, 509 xnor2_1), repaired 15 slew nets and
rerouted 8,708 nets; the second repaired 6 nets and rerouted 51. Each round's first session stopped on
DRT-1231 and the second routed to 0 violations.

Sign-off (``signoff/moire_tx_eco.toml``) gave SIGNOFF FAIL on two checks: ``clocks``, where 8 register clock
pins of one bank leaf (``u_adapt/bank/term[88].complex.imag``, a clkbuf_16 leaf that the round's leaf-slew
repair had left at 0.229 ns at ss against its 0.225 ns aim, since its driver is the largest clock buffer and
splits are off) read 156.63 ps at tt against 150 ps; and ``record``, whose power figure (84.79 mW) lies outside
the tolerance of the 79.75 mW recorded from run 17's ECO. Every other check passed, electrical (no slew pin
over 1.0 ns), frozen, drc, lvs and rtl among them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction, updated kit)
     - Run 17 ECO (record 17)
     - ECO of run 19
   * - clk_core skew, ss / tt / ff (project check)
     - 0.837 / 0.516 / 0.356
     - **0.510 / 0.325 / 0.217: passes** (aim 0.45 missed at ss)
   * - Setup at ss; hold at ff
     - +0.006; +0.050
     - +0.0003; +0.050
   * - Slew pins over 1.0 ns at ss
     - 10 (1.04 ns)
     - 0
   * - Clock transition at the registers, tt (limit 150 ps)
     - 143.96 ps
     - 156.63 ps on 8 pins of one leaf: fails
   * - Power at full load, tt; idle power against full load
     - 79.75 mW; 12.36%
     - 84.79 mW; 12.14%
   * - Hold-buffer area (limit 8%)
     - 2.08%
     - 1.64%
   * - IR drop, worst
     - 5.10 mV
     - 5.59 mV (0.31%)
   * - Banned instances, SRAMs, pins and grid as frozen, scan flush, four-state reset, SRAM data-output load
     - pass (data-output load not run)
     - pass

Run 20: the same round on run 17's base layout
----------------------------------------------

Run 20 ran the round of 9bbe371 (``make repair NUM_CORES=7`` and ``make signoff-run NUM_CORES=7``) on run
17's base layout, which release 1.0's release run rebuilt unchanged (record 18), in run 17's clone. The latest
arrival there is 8.568 ns at ss; 624 leaves were lifted in the first round and 250 in the second (874 buffers,
0.205 ns each on average), one leaf was kept by the setup margin, and the estimate ended at 8.109 to 8.568 ns,
0.460 ns. The round inserted 13 hold buffers, changed 888 cells and 1,525 nets, and routed them to 0 violations
in its first session (no DRT-1231 on this layout); 7 antenna diodes. On the kit's extraction: setup +0.229 ns
at ss, hold +0.004 ns at ff.

Sign-off failed only ``record``: cell area (0.990 mm2) and power (82.84 mW) lie outside the tolerances of run
17's recorded figures (0.971 mm2, 78.09 mW). The lock check did not apply in that clone. Figures on sign-off's
extraction: clk_core skew **0.453 ns at ss, 0.298 at tt, 0.205 at ff: passes** (7.751 to 8.571 ns at ss before
the round, 8.119 to 8.571 after); setup +0.227 ns at ss, hold +0.005 ns at ff; clock transition 131.89 ps;
port clock skew 0.294 ns; clock power 24.99 mW (20.24 in release 1.0); IR drop 5.49 mV; idle power 13.18% of full load; hold-buffer area 2.03%; floorplan, scan flush and four-state reset pass; the SRAM data-output load passes (5.25 fF worst). The
kit-update ECO of this layout was not run.

The flow's final report picture of the clock nets of run 19's frozen layout, reduced to 900 pixels, is
``19-clock-tree.png``.

Weaknesses and what was not run
-------------------------------

- The 743 lift buffers raise the clock network's power by 5.04 mW (25%) and the block's by 6.4% at full load.
  Each copies its leaf driver's cell, mostly clkbuf_16, to keep the leaf's transition; a smaller cell lifts
  more than the room under the ceiling allows. Lifting whole branches where their leaves are all short would
  need fewer buffers and was not tried.
- The lift of the first round is chosen on estimates of the two changed nets; the routed result came within
  0.001 ns of the estimate at the slow end and the latest pin did not move, but the ceiling's guard of 0.03 ns
  is not derived from a measured spread of such errors.
- Runs 19 and 20 ran at seven threads on base layouts built earlier. No release run of the flow with this
  round, from a clean checkout at eight threads, has been made, and the ECO of run 20's layout was not run.
- The ECO of run 19's layout misses the clock transition limit on one bank leaf that the frozen round left
  0.004 ns over its slow-corner aim; neither the frozen round (no split, no larger driver) nor the ECO (clock
  nets kept out of its repairs) can act on it. Run 17's base layout has no such leaf (131.75 ps frozen, 143.96
  ps after its ECO).
- The ECO's setup margin at ss is +0.0003 ns.
