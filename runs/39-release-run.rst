Release 1.4's release run: one make signoff of 1850a33 repeats runs 37 and 38
==============================================================================

Run 39 is release 1.4's release run: one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 1850a33
with an empty build folder, at the flow's pinned twelve threads, on a newly installed machine of the same kind.
It rebuilt every level from the RTL to both GDS files: synthesis, the frozen layout with its post-route round,
the frozen sign-off and project checks, the frozen views, the kit-update ECO's three rounds, the ECO's
sign-off and project checks and the ECO views. It started at 18:24 and ended at 22:58 (4 h 33 min) with exit
status 0.

1850a33 differs from the commits of run 37 (17390cf, the frozen layout) and run 38 (2a4f653, the ECO's third
round) only in records and documents, so the run shows whether the committed flow rebuilds release 1.4 from
nothing in one go. It does: sign-off's verdicts, its recorded figures, the worst paths of each mode and every
project check's printed figures are those of runs 37 and 38 (record 38-release-1.4, whose tables hold them),
and ``--record`` rewrote ``runs/signoff.csv`` byte for byte as it was.

.. image:: 37-frozen-layout.png

Run 37's frozen layout, which run 39 repeats, with the 179 spare islands outlined (cyan), the SRAMs in blue,
the core domain's scan flops yellow, the converter domain's pink and other cells green
(``scripts/layout_picture.tcl``).

How run 39 was made
-------------------

The clone's build folder was a new, empty folder. Beside the run, a clean clone of 1850a33 ran ``.ci/run``
with an empty HOME at the lowest scheduling priority from 19:15 to 19:39, during detailed routing (exit status
0), and two single-threaded reads of run 39's finished frozen database regenerated the spare table and the pin
table, to compare them with the committed ones.

Times: synthesis 2 min, floorplan and placement 10 min, the tree stage 5 min, global route and its repairs
9 min, detailed route with the router's antenna loop 50 min (1 h 40 min in run 37, on the machine that was
replaced), the base layout's reports 3 min and the post-route round 15 min; the frozen layout was written at
19:59. Frozen sign-off gave its verdict at 20:28 (its drc took 1,786 s), the frozen project checks ended at
20:52 and the frozen views at 21:03 (630 s on two threads). The ECO's three rounds ran from 21:03 to 21:51
(round 1 to 21:27, round 2 to 21:38, round 3 to 21:47), its sign-off gave its verdict at 22:32 (drc 2,460 s),
its project checks ended at 22:48 and its views at 22:58 (540 s on two threads).

Frozen layout
-------------

Synthesis gave 87,312 cells; global routing ended with no overflow at 6,775,606 um. The post-route round read
setup +0.441 ns at ss and hold +0.004 ns at ff on the flow's extraction before its repair, lifted 20 clock
subtrees (53 short leaves kept) to take clk_core to 4.096 to 4.535 ns on that extraction, and put in 12 hold
buffers, as in run 37.

**SIGNOFF PASS moire_tx: 29 passed**, the lock among them, with frozen, rebuilt, levels, faults and record
not applicable (``--record`` writes the record rather than comparing it). Every project check passed, and the
views were read back on all 144 port bits.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Run 39
     - Run 37
   * - Setup at ss, func / shift; hold at ff, both modes (``scripts/worst_paths.py``)
     - +0.505 / +4.684 ns; +0.012 ns
     - the same, on the same paths
   * - clk_core insertion delay and skew at ss / tt / ff (project check)
     - 4.098 to 4.538 ns; 0.440 / 0.264 / 0.176 ns
     - the same
   * - clk_conv insertion delay at ss (project check)
     - 2.318 to 2.498 ns
     - the same
   * - Idle power against full load; hold-buffer area (project checks)
     - 9.38% (4.588 mW idle); 0.06% (118 buffers, 590.6 um2)
     - the same
   * - SRAM data-output load; clock cells added after routing (project checks)
     - 5.26 fF (``u_dpd/u_t2/u_macro/dout0[5]``); 20
     - the same
   * - Spares (project check)
     - 179 islands, 4,117 cells; worst cell 143.6 um from an island (548.6 um in the channels)
     - the same; the spare table regenerated from run 39 equals the committed one but for the database path in
       its header
   * - Current density, worst ratio: supply / clock / signal (project check)
     - 0.892 / 0.707 / 0.222
     - the same
   * - Scan flush; four-state reset (project checks)
     - 9 chains in 1,924 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown
     - the same
   * - Sign-off's figures in ``runs/signoff.csv`` (power, clock transition, IR drop, skew, area and the rest)
     - rewritten unchanged
     - -
   * - Pin table of the integration notes
     - regenerated from run 39, equal to the committed one but for the database path in its header
     - -

Kit-update ECO
--------------

The three rounds read the figures of runs 37 and 38 (record 38-release-1.4): round 1 replaced 2,901
``xor2_1`` and 515 ``xnor2_1`` and took setup at ss from -0.037 ns (updated kit alone) and -0.343 ns (banned
cells replaced) to +0.037 ns, with 40 hold and 14 slew buffers; round 2 read -0.023 ns on its own extraction of
round 1's routed layout and +0.061 ns after resizing 5 cells and adding 3 hold and 5 slew buffers; round 3
read -0.003 ns and +0.060 ns after resizing one cell. Each round's route ended with no violation.

**SIGNOFF PASS moire_tx_eco: 30 passed**, the lock among them, with rebuilt, levels, faults and record not
applicable; ``frozen`` passed 7 of 7 items. Every project check on the ECO database passed: banned cells, frozen
layout, clock skew and insertion, idle power, hold area, scan flush, four-state reset, SRAM data-output load,
clock cells, the spare check against the frozen layout's spares and current density; the views were read back
on all 144 port bits.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction with the updated kit unless named)
     - Run 39
     - Run 38
   * - Setup at ss, func / shift; hold at ff, both modes (``scripts/worst_paths.py``)
     - +0.059 / +4.477 ns; +0.050 ns
     - the same, on the same paths
   * - clk_core insertion delay and skew at ss / tt / ff (project check)
     - 4.219 to 4.691 ns; 0.472 / 0.282 / 0.185 ns (over the 0.45 ns aim at ss)
     - the same
   * - clk_conv insertion delay at ss (project check)
     - 2.367 to 2.568 ns
     - the same
   * - Idle power against full load; hold-buffer area (project checks)
     - 9.20% (4.717 mW idle); 0.08% (161 buffers, 805.8 um2)
     - the same
   * - SRAM data-output load; clock cells added against the frozen layout (project checks)
     - 5.42 fF (``u_dpd/u_t2/u_macro/dout0[5]``); none
     - the same
   * - Spares (project check, against the frozen layout's)
     - all 4,117 unchanged; worst cell 143.6 um from an island (548.6 um in the channels)
     - the same
   * - Current density, worst ratio: supply / clock / signal (project check)
     - 0.907 / 0.732 / 0.235
     - the same
   * - Scan flush; four-state reset (project checks)
     - 9 chains in 1,924 shift cycles; 0 of 5 control and 0 of 3 data outputs unknown
     - the same
   * - Sign-off's figures in ``runs/signoff.csv``
     - rewritten unchanged
     - -

What was not compared
---------------------

The databases, GDS files and views of runs 37 and 38 were lost with the replaced machine, so they were not
compared byte for byte with run 39's; the comparison is of sign-off's verdicts and recorded figures, the worst
paths of each mode, the project checks' printed figures, the spare table and the pin table. Run 39's layout
pictures were not drawn again.
