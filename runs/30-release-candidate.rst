Release 1.3's flow through the frozen layout, the ECO and both sign-offs
========================================================================

Run 30 ran release 1.3's flow at the pinned twelve threads on a clean clone, as a trial of the release run
taken step by step: ``make layout`` of e920f3b from 20:31, then again from detailed routing with d49021c,
``make signoff-run`` at three threads, and ``make eco`` and ``make eco-signoff`` of c47dc6a (the ECO's setup
repair on extracted parasitics, record 31) at twelve. No ``--record`` was given, so both verdicts fail on
``record`` alone, whose figures are release 1.2's.

.. image:: 30-frozen-layout.png

The frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan flops
yellow, the converter domain's pink and other cells green.

A stop in the post-route round
------------------------------

The first pass stopped in the post-route round at its placement check::

    [WARNING DPL-0011] Padding check failed (1).
     u_adapt/capture/feedback_memory/u_macro_132
    [ERROR DPL-0033] detailed placement checks failed.

The tie cell ``u_macro_132`` (``conb_1``) had an antenna diode against its left edge. The router's antenna
loop in the detailed-route stage inserts diodes and legalises them in a session that had no tie-cell padding,
since the padding is set per session and only the placement, tree and global-route hooks set it. Runs 27 and
29 had no diode beside a tie cell by chance. With the padding set in that stage too (d49021c,
``PRE_DETAIL_ROUTE_TCL``) the legaliser moved such a diode one site away in a replay, and the second pass ran
from detailed routing with the same global route (0 overflow, 6.78 m). Its post-route round passed the check.

Frozen layout
-------------

The post-route round read clk_core at 4.205 to 4.654 ns at ss on the kit's extraction (skew 0.449 ns), added
its 20 lift buffers, and found no hold, slew or capacitance repair to make. Sign-off passed every design check
(29 of 30 checks, ``record`` failing on cell area +3.7%, setup moved by 0.25 ns and 20 more excepted
endpoints), and every project check passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction)
     - Run 30 frozen
     - Run 30 ECO
     - Release 1.2 (run 25), frozen / ECO
   * - clk_core insertion delay at ss (project check)
     - 4.109 to 4.656 ns
     - 4.271 to 4.807 ns
     - 4.289-4.844 / 4.451-4.998 ns
   * - clk_core skew at ss, tt, ff (project check)
     - 0.448, 0.264, 0.167 ns
     - 0.474, 0.276, 0.175 ns
     - 0.490 / 0.527 ns at ss
   * - Clock transition at the registers, tt (sign-off)
     - 128.89 ps
     - 140.87 ps
     - 135.93 / 147.38 ps
   * - Setup at ss, worst path
     - +0.314 ns (``u_shaper/request[3]`` to ``e1_c[0][10]``)
     - +0.059 ns (``u_ifft/twiddle_re[13]`` to ``k1_low_high[16]``)
     - +0.565 / +0.069 ns
   * - Hold at ff
     - +0.020 ns
     - +0.055 ns
     - +0.015 / +0.052 ns
   * - Block power, tt, full load (clock network)
     - 68.38 mW (13.18 mW)
     - 69.90 mW (13.67 mW)
     - 69.13 (13.93) / 70.67 mW
   * - Idle power against full load
     - 9.09%
     - 8.90%
     - 9.96 / 9.76%
   * - Hold-buffer area
     - 0.04%
     - 0.04%
     - 0.09 / 0.11%
   * - Clock cells added after routing
     - 20
     - 0 more
     - 20 / 0
   * - Current density, worst ratio: supply, clock, signal
     - 0.889, 0.718, 0.238
     - 0.904, 0.737, 0.283
     - 0.893 / 0.908 (supply)
   * - Static IR drop
     - 4.44 mV
     - 4.60 mV
     - 4.32 / 4.36 mV
   * - Spare check
     - pass: 179 islands, 4,117 spares, worst cell 143.5 um from an island, 547.3 um in the channels
     - pass: all 4,117 spares unchanged from the frozen layout, worst cell 143.5 um
     - no spares
   * - Cell area (sign-off)
     - 977,804 um2
     - 1,003,925 um2
     - 942,650 / 969,120 um2

The worst current-density segments are ``VDD`` via4 arrays at 0.889 of the kit's average limit (0.904 on the
ECO database), the trunk ``clknet_3_5_0_clk_core_port`` on met2 at 0.718 of its RMS limit (0.737) and a
correlation-lane net on met1 at 0.238 (an output of the predistorter at 0.283 on the ECO database). Every
other project check passed on both databases: floorplan, scan flush of the nine chains, four-state reset,
SRAM data-output load, banned cells and frozen layout on the ECO.

Kit-update ECO
--------------

The updated kit's extraction read the unchanged frozen layout at -0.233 ns of setup, and the banned-cell
replacement took it to -0.408 ns. Round 1's setup repair, now on the extracted parasitics, resized 19 cells to
+0.063 ns. Routed, round 1 read -0.012 ns, and round 2 resized four cells to +0.060 ns, which sign-off read as
+0.059 ns. Sign-off passed every design check on the ECO database, ``frozen`` included, and failed ``record``
alone (cell area and excepted endpoints).

The update added 0.151 ns to the latest sink at ss, against the 0.154 ns of run 25 that the tree stage budgets
for, and 11.98 ps to the clock transition at tt.

What was not done
-----------------

Run 30 is not a release run. It was taken in steps on two commits, and the frozen sign-off ran at three threads
beside the ECO. ``make views`` and ``make views-eco`` ran afterwards at two threads each, side by side, and
read every view of both databases back on the netlist's 144 port bits (400 s and 406 s). The skew
at ss is 0.448 ns on the frozen layout, inside the 0.45 ns aim, and 0.474 ns on the ECO database, over it.
