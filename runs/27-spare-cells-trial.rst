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

Kit-update ECO
--------------

``make eco`` and ``make eco-signoff`` then ran on this frozen layout at six threads (18:12 to about 19:55). The
ECO held the 2,318 spares out of its repairs, replaced 3,426 banned cells (2,915 ``xor2_1`` and 511
``xnor2_1``) and added 40 cells in its first round, which stopped once on DRT-1231 and routed clean in its
second session. Its second round changed 9 cells.

::

   FAIL  slack        44 of 45 items passed, 439 s
           fail setup/func/ss_100C_1v60: -0.1105 ns (at least 0), u_adapt/lane[0].correlation/b_imag[3]$_DFF_P_/Q to u_adapt/lane[0].correlation/ri[14]$_DFF_P_/D; 1 of 30585 endpoints miss, by 0.1105 ns in all
   FAIL  record       19 of 21 items passed, 0 s
   SIGNOFF FAIL moire_tx_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

The ECO misses setup by 0.110 ns on one endpoint in the first correlation lane's multiplier. On the frozen
layout the same path had +0.343 ns: the update moved its launch clock 0.184 ns later (the adaptation gate's
region 9 root drives 475 fF), its capture clock 0.135 ns later, and its data path, a ``sdfxtp_1`` driving
58 fF and a chain of ``fa_1`` and ``ha_1`` sums, 0.416 ns later. The ECO's own timing on its extraction read
setup at +0.058 ns after its second round, so it saw nothing to repair; in run 25 the two agreed within 9 ps.
The kit update's LEF, which the ECO flow reads, carries the kit's cut resistances since 31c2cde, and that is
the first difference to look at. The ECO does not resize registers, so the ``sdfxtp_1`` stays.

.. list-table::
   :header-rows: 1

   * - Figure (ECO database, sign-off's extraction)
     - Run 27's ECO
     - Release 1.2's ECO (run 25)
   * - clk_core insertion delay at ss
     - 4.434 to 4.986 ns (frozen 4.307 to 4.832)
     - 4.451 to 4.998 ns (frozen 4.289 to 4.844)
   * - clk_core skew at ss (project check)
     - 0.552 ns
     - 0.527 ns
   * - Clock transition at the registers, tt
     - 141.24 ps (frozen 129.57)
     - 147.38 ps (frozen 135.93)
   * - Setup at ss, hold at ff
     - -0.110 ns, +0.051 ns
     - +0.069 ns, +0.052 ns
   * - Block power, tt
     - 70.63 mW
     - 70.67 mW

The update added 0.154 ns to the latest sink and 11.7 ps to the clock transition, as in run 25. The banned-cell,
frozen-layout, clock-skew, idle-power (9.86%), hold-area (0.12%), scan-flush, four-state reset, SRAM
data-output load and clock-cell (0 added) checks passed on the ECO database, and so did current density
(supply 0.907, clock 0.893 on the region 9 root's met1, signal 0.244; run 29's tree, with regions of 200 sinks, read 0.722 on its frozen layout). The spare check found all 2,318 spares unchanged from the frozen layout (``against: 2318 frozen
spares, 0 changed``) and failed on the first list's reach, as on the frozen layout (957 cells).

Not run
-------

The hand-off views were not written for either database.
