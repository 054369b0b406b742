First placement of the full design
==================================

This is the first ``make place`` of the whole RTL that reached detailed placement, on the Booth-mapped
netlist and the 2,720.9 x 1,887.68 um core of run 01, with the placement settings of run 02.

.. image:: 03-first-placement.png

The picture is drawn by ``scripts/layout_picture.tcl`` from ``3_place.odb``. SRAMs are blue, core-domain
flops yellow, converter-domain flops magenta, other cells green and ports red.

Netlist and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (7 SRAMs and 213 clock gates included)
     - 90,279
   * - Flops, all replaced by scan flops
     - 13,982 (12,784 ``dfxtp``, 1,172 ``dfrtp``, 26 ``dfstp``)
   * - Cell area after synthesis
     - 0.701 mm2
   * - Instances after placement, 48,052 taps included
     - 144,638
   * - Utilization after placement (cells and SRAMs over the core)
     - 46.3%
   * - Scan chains
     - 8 on ``clk_core`` of 1,711 or 1,712 flops, 1 on ``clk_conv`` of 289

``scripts/check_floorplan.tcl`` passed all 84 items on this database, and ``tests/flow/test_check_floorplan.sh``
saw it fail on the damaged copy (T0 in R0, ``enc_valid`` on the south edge, chain 0 cut).

Run times
---------

On 8 threads, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
   * - Synthesis
     - 2 min 29 s
     - 0.4 GB
   * - Floorplan, macros, taps and grid
     - 1 min 00 s
     - 0.6 GB
   * - Global placement, timing-driven
     - 7 min 44 s
     - 1.5 GB
   * - Repair of slew, capacitance and fanout
     - 2 min 43 s
     - 0.9 GB
   * - Detailed placement
     - 3 min 43 s
     - 1.2 GB

Timing
------

``scripts/report_timing.tcl`` in functional mode, with placement parasitics, ideal clocks, the SDC's
uncertainty and derates, and the typical SRAM view derated 10% (so the SRAM figures are estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - ss_100C_1v60
     - -1.159
     - -53.1
     - +0.530
   * - ff_n40C_1v95
     - +4.436
     - 0
     - +0.166

In shift mode (both clocks at 40 ns, ``scan_en`` and ``test_mode`` held at 1) the slow corner has +4.435 ns of
setup slack and +0.583 ns of hold slack, and the fast corner +10.046 and +0.166 ns.

All 62 failing endpoints are in the adaptation engine, 46 in ``u_adapt/lane[0].correlation`` (to
``real_value``, -1.16 ns) and 16 in ``u_adapt/expansion_unit`` (to ``table_data``, -1.08 ns). Both start at the
registered partial products of lane 0 (``ii[51]``) and run through a half adder, a full adder and about 30 gates of
the product sum, 12.75 to 12.92 ns at the slow corner::

   u_adapt/lane[0].correlation/ii[51]$_DFF_P_/Q (sdfxtp_1)        0.625
   u_adapt/lane[0].correlation/_18207_/COUT (fa_1)                2.094
   u_adapt/lane[0].correlation/_11874_/Y (a21boi_0)               3.219
   ...
   u_adapt/lane[0].correlation/_16463_/Y (nand3_1)               12.753
   u_adapt/lane[0].correlation/real_value[1]$_SDFF_PP1_/D        slack -1.159

The specification allows -0.625 ns at placement, so this placement does not pass that gate. The product sum of
lane 0 needs one more register stage, or the expansion's use of it a separate one. The stock flow runs no setup
repair before the clock tree, so the figures above include no sizing for timing.

The report also shows 18 pins up to 0.06 ns over the SDC's 1.0 ns transition (accumulator bank and shaper) and
SRAM ``dout0`` pins at their 0.03 pF limit, both before any repair after placement.

Sign-off, early
---------------

``signoff run signoff/moire_tx.toml --early`` on ``3_place.odb`` passed lock, sdc (23 items), constrained (19),
exceptions (3) and the tap rule on all 96,579 placed cells, for SIGNOFF PARTIAL. A separate run of
``--only crossings,size -D stage=3_place`` passed the size check (90,272 cells) and all nine crossing entries on
the stitched netlist.
