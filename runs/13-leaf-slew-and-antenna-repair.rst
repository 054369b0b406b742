Leaf transition and the repair after the antenna round, on run 10's placement
==============================================================================

Run 13 takes run 10's placement (with its synthesis and floorplan, as run 11 did, copied from run 11's work
folder and dated after the sources) through the clock tree, global route, detailed route and the final stage
of f3ad031, twelve threads from global route on, by ORFS's ``do-cts``, the project's global-route stage,
``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` and ``do-finish``. Its global-route stage first
stopped on EST-0104 like run 12's (see the run 12 record) and was started again from the clock tree's
database with the post-antenna estimate of 1facebd. It carries no synthesis hook, so the sign-off comparison
with the RTL still meets run 10's mapper encoding.

Clock tree
----------

Placement parasitics, slow corner late and fast corner early, as in the run 11 record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Leaf step
     - -
     - 77 drivers sized up, 110 leaves split, 5 leaves left over 0.17 ns
   * - clk_core skew at ss after the last padding
     - 0.604 ns
     - 0.595 ns
   * - clk_core skew at ff after the last padding
     - 0.252 ns
     - 0.302 ns
   * - Hold buffers after the tree
     - 2,030
     - 2,146

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Overflow before repair, total
     - 75
     - 84
   * - Wirelength
     - 9.31 m
     - 9.33 m
   * - First repair: slew and capacitance violations, buffers
     - 705 and 51, 204 buffers
     - 703 and 53, 209 buffers
   * - Setup and hold repair
     - met, 488 hold buffers
     - met, 418 hold buffers
   * - Antenna round: violations found first, diodes, jumpers
     - 3,256, 13,535 diodes
     - 3,261, 13,708 diodes, 1,740 jumpers
   * - Repair after the antenna round
     - -
     - 118 slew, 27 capacitance and 8 fanout violations found, 81 buffers in 72 nets, 93 cells resized; one
       setup endpoint (-0.007 ns) met by one resize; 49 hold buffers
   * - Second antenna round
     - -
     - 35 violations, 217 diodes, 8 jumpers; 6 nets left for detailed routing's rounds
   * - Left on global routes at the stage's end
     - -
     - 2 pins over slew (1.12 ns, a wire buffer in the capture unit) and 7 SRAM ``dout0`` pins over their
       capacitance limit (up to 0.17 pF against 0.03); the resizer added no buffer on the SRAM outputs

The -6.00 ns that the stage prints after the antenna rounds is the scan enable's, timed in the flow's own
mode once its setup exception is lifted (see ``flow/cts_post.tcl``); sign-off times it in shift mode.

Detailed route and final stage
------------------------------

Detailed routing reached 0 violations in three passes, its antenna round left one net, which a second round
with 3 diodes cleared (0 net violations), and the final stage wrote the base layout; ``do-gds`` streamed it
(the stock ``do-finish`` does not).

.. image:: 13-routed-layout.png

The picture is ORFS's routing image from the final report (``final_routing``), scaled to 1,000 pixels and
256 colours with ImageMagick. SRAMs are pink; the accumulator bank's vertical routing fills the upper right.

Sign-off on the base layout
---------------------------

``signoff run signoff/moire_tx.toml -j 14 --record`` on 038743c's configuration, then ``make project-checks``
on the same extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 (base layout)
     - Run 13 (base layout)
   * - antenna
     - 1 net (523 against 400)
     - pass
   * - clocks (transition at tt)
     - 359 ps on 189 pins
     - pass
   * - electrical
     - 696 slew pins at ss (worst 1.81 ns), 6 capacitance pins
     - 50 slew pins at ss (worst 1.124 ns, ``u_adapt/bank/_52655_/A``), 2 capacitance pins (table SRAM
       ``dout0[22]`` 87.2 fF, ``dout0[0]`` 37.4 fF, against 27.56)
   * - slack, setup at ss
     - -0.827 ns, 15 endpoints
     - -0.531 ns, 8 endpoints, from ``u_adapt/sum_step[4]`` to the lane correlation's ``real_high_read``
   * - slack, hold
     - -0.192 ss, -0.161 tt, -0.119 ff, from ``scan_in[2]``
     - -0.060 ss, -0.074 tt, -0.077 ff, from ``scan_in[2]`` and ``scan_in[3]`` (1, 2 and 5 endpoints)
   * - power, ir, parasitics
     - error: scan port buffer names with brackets
     - the same: run 10's placement keeps those names
   * - rtl
     - 58 mapper registers
     - the same (run 10's synthesis)
   * - lvs, routing, equiv, gatesim, crossings, grid, placement, sdc, constrained, exceptions, macros,
       corners, mutants, coverage, bench, structure, size, design, lock
     - pass
     - pass
   * - floorplan, scan flush, four-state reset (project)
     - pass
     - pass (9 chains in 1,809 shift cycles)
   * - clock skew (project)
     - 0.944 ns at ss, 0.533 tt, 0.350 ff
     - 1.008 ns at ss, 0.587 tt, 0.384 ff; clock-path slew 0.672 ns at ss
   * - idle power (project)
     - 13.80%
     - 14.23%
   * - hold-buffer area (project)
     - 1.79%
     - 2.20%


Repair round: hold only
-----------------------

``make eco ECO_REPAIR=hold ECO_ANTENNA_BUFFERS=0`` on the base layout, with sign-off's SPEF: the 27 scan port
buffers and their nets were renamed without brackets, hold repair at the slow and fast corners found 41
endpoints and inserted 45 hold buffers, 47 cells were added, resized or moved and 94 nets routed again, and
detailed routing ended with 0 violations. On the kit's OpenRCX extraction of the result the round read hold
WNS +0.104 ns (slow) and +0.046 ns (fast), setup -0.528 ns at slow, and 50 slew and 2 capacitance violators
as before. The round took 15 minutes with its report and GDS.

Sign-off on the eco layout
--------------------------

``signoff run signoff/moire_tx.toml -j 14 -D variant=eco --record``, then ``make project-checks VARIANT=eco``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 13, eco layout
   * - power, ir, parasitics
     - pass (the renamed port buffers read back)
   * - slack
     - hold met at every corner and mode; setup -0.531 ns at ss, 8 endpoints, as on the base layout
   * - electrical
     - as on the base layout: 50 slew pins, 2 SRAM ``dout0`` capacitance pins
   * - rtl
     - 58 mapper registers, as on the base layout
   * - drc, lvs, routing, equiv, gatesim, crossings, grid, placement, sdc, constrained, exceptions, macros,
       corners, antenna, clocks, goals, mutants, coverage, bench, structure, size, design, lock
     - pass (24 checks; drc took 33 minutes)
   * - static IR drop
     - 4.49 mV on VDD, 4.76 mV on VSS (0.25% and 0.26% of 1.8 V), power 71.2 mW in the workload run
   * - clock skew (project)
     - 1.007 ns at ss, 0.587 tt, 0.383 ff
   * - idle power, hold-buffer area (project)
     - 14.23%, 2.22%
   * - floorplan, scan flush, four-state reset (project)
     - pass

The run read SIGNOFF FAIL only because its configuration still held the open items for antenna, clocks and
record, which it found passing or recorded; with those rows removed (as committed after it), the failing
checks are rtl, slack and electrical, all three open items, which reads SIGNOFF OPEN. ``--record`` wrote the
eco layout's 19 figures to ``runs/signoff.csv``, which later runs are compared with. The worst setup and hold
paths of each mode on the eco layout are in ``13-worst-paths.txt`` (``scripts/worst_paths.py``): setup
-0.531 ns at ss in func and +4.306 ns in shift, hold +0.047 ns at ff in both.

What is left
------------

- Setup: the worst path runs from ``u_adapt/sum_step[4]`` through the bank's read decoders (a ``buf_4``
  driving 174 fF, a ``nand2_2`` driving 117 fF) to the lane correlation's ``real_high_read`` register; the
  eight missing endpoints all sit on such read trees.
- Slew: 50 pins on bank nets with long global routes; the repair after the antenna round cut them from 696,
  but the estimates still read these nets shorter than they route.
- The resizer left the two SRAM ``dout0`` nets over their capacitance limit at every stage.
- Skew grew from 0.595 ns after the tree to 1.007 ns on extracted nets at ss.
