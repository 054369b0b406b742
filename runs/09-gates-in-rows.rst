Word gates in their rows, and the last global-route overflow
============================================================

This run (work folder ``build/flow-c``) started from the run 08 synthesis and floorplan, with each word's
clock gate placed in its own row of the bank array, the scan-enable tree, the idle clock sizing inside the
flow and a clock buffer after every gate whose output spans more than 300 um. It was run to global route
twice and stopped there.

Placement
---------

Placed timing at ss, func, ideal clocks: setup WNS +0.460 ns, hold +0.468 ns, and +0.126 ns at ff. The scan
enable became a tree of 615 buffers in 6 levels over 14,332 pins (``flow/scan_enable_tree.tcl``), where
placement's repair had made a chain of 19.

Clock tree
----------

``flow/cts_post.tcl`` put a ``clkbuf_16`` after 7 gates, sized 245 trunk and free-branch buffers down and
padded the branches with 690 buffers. The branch report at the end of padding gave 0.814 ns of skew at ss
and 0.271 ns at ff. Hold repair then inserted 1,985 buffers.

Read again from the written ``4_cts.odb`` in a scratch session, the spread was 1.155 ns at ss: repair and
legalization had moved the arrivals by 0.25 to 0.45 ns, the capture memories' ``clk0`` most (11.35 ns, the
latest sink). A second pass of the padding on that database, with the tree builder's register buffers
(``clkbuf_regs_*``) counted as branch points, brought it to 0.699 ns with 129 more pads. The flow now pads
again after repair and legalization, and counts those buffers as branch points.

Idle power after the tree (``scripts/idle_power.sh`` on ``4_cts.odb``, placement parasitics): 8.52 mW idle
against 54.94 mW in the workload window, 15.50%, just over the limit. By group in the idle window: the 906
free registers 3.32 mW, trunk and free-branch buffers 3.30 mW, the 690 branch pads 0.79 mW (those in front of
the unit gates keep toggling), the builder's balancing chains, now ``clkbuf_4``, 0.69 mW.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layer adjustments met1 to met4
     - Gcells congested (iteration)
     - Where
   * - 1
     - 0.45, 0.35, 0.10, 0.10
     - 469 (15), stopped
     - 340 at x 1,200 to 1,400 um, the array's west edge, horizontal
   * - 1b
     - the same, with region adjustments of 0 on met2 and met4 along the SRAM edges
     - stopped at once
     - the router read met2 and met4 with 71 million tracks (-6,384% reduction), so the region adjustment is
       not a way to give tracks back; it was taken out
   * - 2
     - 0.30, 0.35, 0.10, 0.10
     - 138 (25), stopped
     - 102 in the gcell row at y 434.7 um over the tables' pin edges and 18 at y 917.7 um over the capture
       memories' pin edges, all vertical; 20 horizontal left at the array's edges

Moving the gates into their rows took the word clocks off the array's east edge, and the read-tree and
select nets then crowded both edges; met1 at 0.30 cleared most of that. In the rows over the SRAM pin edges
the router reports a capacity of two vertical tracks a gcell, the tracks at the pins, because the macro's
obstruction fills the bottom 0.88 um of the gcell. Cells placed in that row needed a third. Run 10 keeps
cells out of it with a hard placement blockage one gcell deep along each pin edge
(``flow/global_place_pre.tcl``).

The stock stage cannot finish with any overflow left: its incremental route after power recovery does not
take ``-allow_congestion`` (GRT-0116, as in run 05).
