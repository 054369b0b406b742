First whole run from a clean checkout
=====================================

``make signoff`` ran in a fresh clone of main with an empty ``build/`` (a link to an empty folder), eight
threads. It was started on 8162c92 and stopped twice at global route, each time with the work folder kept
and the clone moved to the commit that changed only the global-route stage:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Result
   * - 8162c92
     - synthesis to global route
     - GRT-0116, 106 overflowing edges in 20 gcells, 18 of them over the capture memory's pin edge
   * - 598021d (met2 0.25, met3 0.05, met4 0 in ``flow/global_route_pre.tcl``)
     - global route
     - GRT-0116, 84 edges in 24 gcells, all over SRAM pin edges (y 434.7 and 917.7 um), capacity 0 to 2
   * - d648321 (``flow/global_route.tcl``: the stock stage's steps with congestion allowed)
     - global route to the end
     - see below

Synthesis, floorplan, placement and the clock tree ran once, on 8162c92, and were not repeated.

Earlier starts from clean clones stopped before global route, each on a fault that the next commit fixed.
9ceb8e5 was stopped in placement when a side run's global route showed the overflow over the SRAM pin edges
(pin-edge blockages in 11931e3). 11931e3 was stopped in placement when a side run showed that scan stitching
failed where a strip of the array held no reset flop (fixed in 7ea6a24). 7ea6a24 stopped in detailed
placement on 409 taps unseated by the hard blockages (DPL-0033, soft blockages in 8162c92). One start on
8162c92 was ended during synthesis together with a side run in the same process group, and left nothing.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed, func, ss (ideal clocks)
     - setup WNS +0.569 ns, hold +0.474 ns; ff hold +0.151 ns
   * - Scan
     - 9 chains, chain 3 borrows one reset flop from chain 4 (20 um), scan-enable tree of 615 buffers
   * - Clock gates buffered at their outputs
     - 8
   * - Trunk and free-branch buffers sized down
     - 235
   * - Branch pads
     - 701, then 85 more after repair and legalization
   * - Skew at the end of the stage (branch report, flow constraints)
     - 0.612 ns at ss, 0.234 ns at ff (0.841 and 0.230 before the second pass)
   * - After the tree, func, ss (placement parasitics, ``make report-cts`` equivalent)
     - setup WNS +0.114 ns, hold WNS -0.128 ns (TNS -0.46 ns)
   * - After the tree, func, ff
     - setup +3.874 ns, hold -0.062 ns (TNS -1.75 ns)
   * - Hold buffers after the tree
     - 1,794 ``hold*``, 8,979 um2, 0.92% of 971,272 um2

Idle power, skew and hold area after the tree
---------------------------------------------

The project's scripts on this run's ``4_cts.odb`` (placement parasitics; no SPEF exists before routing):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_skew.sh``
     - clk_core skew 0.612 ns at ss, 0.344 ns at tt, 0.258 ns at ff, the same in func and shift; over 0.6 ns at
       ss, from ``u_adapt/capture/feedback_din[4]`` (earliest) to ``u_shaper/shaped_data[25]`` (latest).
       Worst clock-path slew 0.643 ns at the root buffer's input, within the SDC's 1.0 ns (the port buffer
       took it from 1.78 ns in run 05's tree). clk_conv skew 0.438 ns, for information.
   * - ``scripts/idle_power.sh``
     - 8.617 mW idle against 53.694 mW in the workload window, 16.05%, over the 15% limit
   * - ``scripts/hold_area.sh --frozen``
     - 1.05% of cell area in ``hold*`` buffers, within the frozen aim of 3.5%

Global route
------------

``flow/global_route.tcl`` (d648321) routed with 30 congestion iterations and congestion allowed, in 16 minutes
with pin access:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - met1
     - 770,761
     - 374,391
     - 48.6%
     - 0
   * - met2
     - 809,694
     - 332,619
     - 41.1%
     - 22
   * - met3
     - 708,476
     - 239,941
     - 33.9%
     - 49
   * - met4
     - 551,561
     - 120,731
     - 21.9%
     - 13
   * - Total
     - 2,840,492
     - 1,067,682
     - 37.6%
     - 84

Wire length was 9.31 m, against 11.05 m in run 08 and 9.56 m in run 05. All 24 congested gcells lie over SRAM
pin edges, 17 at y 917.7 um (capture memories) and 7 at y 434.7 um (tables), with capacities of 0 to 2 and
usage one or two over. Repair with global-route parasitics (flow constraints, both corners) resized 626 cells
and inserted 175 buffers for slew and capacitance, and then met setup and hold (WNS 0, TNS 0) with 98 hold
buffers (849 s on the first pass, 1,269 s on the second).

The first pass through the stage then stopped in the POST hook: ``repair_antennas`` inserted 9,955 diodes
and re-routed their nets without allowing congestion (GRT-0232). Its ``-allow_congestion`` flag is now set
(11a1425), and the stage was run again from the clock-tree database. On the second pass the antenna repair
took five rounds and 123 s:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations found
     - Diodes inserted
   * - 1
     - 3,227
     - 9,955
   * - 2
     - 588
     - 2,452
   * - 3
     - 132
     - 649
   * - 4
     - 39
     - 231
   * - 5
     - 28
     - 165

13,452 diodes in all, and ``check_antennas`` still reports 6 nets (6 pins) after the last round. The stage
wrote ``5_1_grt.odb`` 32 minutes after it started, and detailed routing began at once.

.. image:: 10-global-route-congestion.png

The picture (``scripts/congestion_picture.tcl``, as in run 05) shows the fullest layer of each gcell as route
guides over raw tracks, so it reads higher than the router's own count (6,767 gcells at or over their tracks
against 24 congested). The bank array's columns carry its read trees; against run 05 the solid block over the
bank is gone.

Detailed routing
----------------

Detailed routing (stock ``detailed_route``, eight threads) started at once on the global-route database. Its
first pass left 77,993 violations, most of them on met1 (42,227 shorts, 9,923 spacing), with 36% of the wire on
met1 (2.72 m of 7.58 m), where the cells' pins and rails sit. The met1 adjustment of 0.30, which cleared the
overflow at the array's edges in run 09, let global routing put long routes there. The router still converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - first route
     - 77,993
   * - optimization 1 to 5
     - 48,539, 45,063, 5,858, 569, 49
   * - guide tiles 6 and 7
     - 13, 13
   * - stubborn tiles 8
     - 0

The eight passes took about 40 minutes. The 84 overflowing global-route edges over the SRAM pin edges left no
violation behind. The stock antenna rounds after routing then ran, each followed by another detailed route
that again ended at 0 violations:

.. list-table::
   :header-rows: 1

   * - Round
     - Antenna violations (nets)
     - Diodes inserted
   * - 1
     - 329
     - 549
   * - 2
     - 28
     - 79
   * - 3
     - 6
     - 18
   * - 4
     - 1
     - 11
   * - 5
     - 1
     - 2

The last round left one net over its antenna ratio. Fill, the final report and the GDS followed (the clone was
moved to 8ab5be1 for this part, which changed documents only).

Sign-off on the final layout
----------------------------

``signoff run signoff/moire_tx.toml`` on ``6_final`` (all cores, 36 minutes, most of it in the decks) ended in
``SIGNOFF FAIL``. Lock, design, size, coverage, bench, structure, equiv, grid, crossings, placement, gatesim,
mutants, macros, corners, exceptions, constrained, sdc, routing, lvs, drc and goals passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - antenna
     - FAIL, 1 net
     - ``u_dpd/u_t3/net31698`` on met3 at the table SRAM's ``addr0[7]``, ratio 7,367 against 5,417, the net that
       the flow's last antenna round left
   * - parasitics
     - FAIL
     - 36 port nets with partial parasitics, all on the scan port buffers
   * - power, ir
     - ERROR
     - sign-off did not find ``scan_port_buffer_scan_out\[8\]`` of its own SPEF in the layout: scan stitching
       had named the port buffers after their ports, brackets included
   * - electrical
     - FAIL
     - 796 pins over the 1.0 ns slew limit at ss (worst 2.53 ns) and 5 over capacitance, on nets in the
       accumulator bank that carry up to 30 antenna diodes, all inserted after the last repair
   * - slack
     - FAIL
     - setup -0.913 ns at ss (17 endpoints, on the slow nets above); hold -0.053 ns at ss, -0.084 ns at tt and
       -0.076 ns at ff, from the scan inputs to their first flops
   * - clocks
     - FAIL
     - clock transition at the registers 370 ps at tt against 150 ps, 163 pins, on long leaves along the
       bank's word rows and past the SRAM clock pins
   * - rtl
     - FAIL
     - 58 registers of the mapper unmatched or different between the RTL and the netlist (equiv, final against
       synthesis, passed, and so did the gate-level bench)
   * - record
     - ERROR
     - no ``runs/signoff.csv`` yet

The project's checks then ran on the final database with sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and utilization
     - pass
   * - Scan flush
     - pass, 9 chains in 1,809 shift cycles
   * - Four-state reset
     - pass, 0 of 5 control and 0 of 3 data outputs unknown
   * - ``scripts/clock_skew.sh``
     - fail, 0.965 ns at ss in func and shift (0.612 ns after the tree on placement parasitics), from
       ``u_obs_fifo/obs_word[14]`` to ``u_adapt/bank/candidate[0][49]``
   * - ``scripts/idle_power.sh``
     - fail, 8.309 of 53.426 mW, 15.55%
   * - ``scripts/hold_area.sh --frozen``
     - pass, 1.77%

Routing changed the clock tree's balance most: the branches were padded on placement estimates, and the routed
clock wires moved them apart. Run 11 takes these findings into its clock tree and into a repair round on the
routed database.
