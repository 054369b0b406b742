Spare cells through sign-off
============================

Run 27 was the first full flow run with spare cells: the first island list (122 islands of 19 cells, 2,318
spares), the SRAM setup derate and the current-density check, on 30e1ff6 at eight threads, with release 1.2's
tree stage. It was made to see whether sign-off and the project's checks take the spares as they are, before the
island list and the tree stage were reworked. ``make layout`` ran from 15:28 to 17:17 and ``make signoff-run``
from 17:17 to 17:56.

.. image:: 27-frozen-layout.png

The picture shows the frozen layout with every island outlined (cyan), the SRAMs in blue, the core domain's
scan flops yellow, the converter domain's pink and other cells green.

Sign-off
--------

Every check that judges the design passed with the spares in the netlist and the layout, equiv, rtl,
structure, gatesim and lvs among them, and none needed an entry. The verdict is SIGNOFF FAIL on ``record``
alone, whose figures are release 1.2's (runs/signoff.csv): the spares raise the cell area beyond the record's
tolerance, and the count of endpoints that an exception covers moved by 12.

::

   PASS  structure    6 of 6 items passed, 45 s
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1481 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 9.6604e+05, recorded as 9.4265e+05 (within 1.89e+04)
           fail excepted_endpoints: 2916, recorded as 2904 (within 0.02)
   SIGNOFF FAIL moire_tx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (frozen layout, sign-off's extraction)
     - Run 27
     - Release 1.2 (run 25)
   * - Setup at ss, hold at ff
     - +0.343 ns, +0.013 ns
     - +0.565 ns, +0.015 ns
   * - clk_core insertion delay at ss
     - 4.307 to 4.832 ns
     - 4.289 to 4.844 ns
   * - clk_core skew at ss, tt, ff (project check)
     - 0.525, 0.322, 0.210 ns
     - 0.490, 0.265, 0.184 ns
   * - Clock transition at the registers, tt
     - 129.57 ps
     - 135.93 ps
   * - Block and clock-network power, tt
     - 69.09 mW, 13.86 mW
     - 69.13 mW, 13.93 mW
   * - Idle power against full load
     - 10.07%
     - 9.96%
   * - Cell area (sign-off)
     - 0.966 mm2
     - 0.943 mm2
   * - Current density, worst ratio: supply, clock, signal
     - 0.891, 0.852, 0.227
     - 0.893, 0.710, 0.228 (read after the release)
   * - Static IR drop
     - 4.43 mV
     - 4.32 mV

The post-route round lifted 20 subtrees (skew at ss from 0.559 ns on the kit's extraction, 138 short leaves
left over the limit of lifts). The worst clock wire for current density is now a met1 segment of the
adaptation gate's region 9 root (0.852 of the RMS limit), closer to the limit than release 1.2's 0.710.

Project checks
--------------

The floorplan, scan flush (9 chains in 1,923 shift cycles, no spare flop on a chain), four-state reset, clock
skew and insertion delay, idle power, hold-buffer area (0.10%), SRAM data-output load, clock cells (20) and
current density (with its test on bad inputs) passed. The spare check failed on its reach item, as the first
island list was expected to:

::

   reach: 920 of 102362 cells beyond 150 um of an island centre, worst u_dpd/u_t0/u_macro_68 at 918.4 um
   SPARE CHECK FAIL: reach: 920 cells beyond 150 um of an island centre, worst u_dpd/u_t0/u_macro_68 at 918.4 um

The cells out of reach lie beside the SRAMs, where the first list kept every island 30 um from a macro. The
reworked list (SRAM channels with their own reach, 10 um clearance, a greedy cover) is record 28's and run
29's.

Not run
-------

The hand-off views, the kit-update ECO and its sign-off were not run on this layout.
