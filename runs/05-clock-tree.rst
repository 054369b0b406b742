Clock tree and first global route
=================================

This run took the run 03 placement (``PLACE_DENSITY`` 0.50) through the clock tree, timing repair on the
built tree and a diagnostic global route, which still overflows over the accumulator bank. It was copied into its own work folder and run stage by stage::

   make cts PLACED_WORK=build/flow-g        # seeds build/flow-cts, then do-cts
   make report-cts                          # func and shift, both corners
   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow-cts NUM_CORES=8 \
       GLOBAL_ROUTE_ARGS="-congestion_iterations 5 -allow_congestion -verbose" SKIP_INCREMENTAL_REPAIR=1 do-grt

Clock tree
----------

The tree builder found 218 clock nets, 213 of them behind clock gates, and gave the gates a macro tree of
their own above the register trees. Its latency balancer added 140 delay buffers. The SRAM clock pins were
taken off before the tree (``flow/cts_pre.tcl``) and hung afterwards on the leaf of their unit's tree whose
driver stood nearest to clk0 (``flow/cts_post.tcl``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Unit clock net
     - Leaf driver distance (um)
   * - CY, ``feedback_memory``
     - ``u_adapt/gated_clk``
     - 25
   * - CX, ``output_memory``
     - ``u_adapt/gated_clk``
     - 43
   * - T0
     - ``u_dpd/table_clk``
     - 70
   * - T1
     - ``u_dpd/table_clk``
     - 112
   * - T2
     - ``u_dpd/table_clk``
     - 63
   * - T3
     - ``u_dpd/table_clk``
     - 511
   * - F
     - ``u_ifft/datapath_clk``
     - 30

T3 has no table-clock register near it, so its leaf driver is 511 um away. Its clk0 still arrives within the
spread below (8.19 ns at ss, the latest macro pin).

Insertion delay was 6.76 to 8.33 ns at ss over the core registers and the seven clk0 pins. The latest
sinks are the mapper store, the shaper windows and the ungated core registers. The earliest are the 168
accumulator-bank words, two gates below the adaptation gate. ``scripts/clock_branches.tcl`` then padded the
short branches with ``clkbuf_2`` in front of their gates.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Spread before padding (ns)
     - After padding, repair and legalization (ns)
   * - clk_core, ss (late derate)
     - 1.564 (6.764 to 8.329)
     - 0.594 (7.761 to 8.355)
   * - clk_core, ff (early derate)
     - 0.573
     - 0.215
   * - clk_conv, ss
     - 0.240
     - 0.240
   * - clk_conv, ff
     - 0.121
     - 0.121

The 236 pad buffers bring clk_core to 0.594 ns at ss, inside the specification's 0.6 ns but not at the 0.45 ns
aim. What is left is the ungated core branch, whose earliest registers sit at 7.76 ns. A leaf pad there
costs about 0.7 ns at ss, which would push those leaves past the latest sink, so the script leaves them.
``report_clock_skew`` reads 5.4 ns here because it counts the gates' own clock pins as sinks. The figures
above come from the registers and clk0 pins alone.

Two earlier versions of the padding made the spread worse (1.76 and 2.09 ns at ss, with 1,936 and 1,626
buffers). They re-measured the latest sink after each round, so padded branches chased each other upwards,
and they padded an SRAM in the same round as the gate above it, with clk1 on the far edge of the macro in the
same buffer. The reference is now taken once before padding, a branch is padded only if no branch above it
is, and clk1 (the disabled port) is reported but neither counted nor padded.

Scan enable stall
-----------------

The first repair after the tree stopped making progress at -4.22 ns after 1,400 iterations, on 7,232
endpoints, all ``SCE`` pins. Flow mode gives the scan enable a quarter of the core period. The placed
net runs from the port buffer through a chain of 19 ``buf_16`` (``wire*`` and ``load_slew*`` buffers from
placement's ``repair_design``), each driving 40 to 64 scan flops and the next buffer, 12.8 ns at ss. That
settles within a shift period (40 ns) but not within 12.5 ns, and the resizer cannot rebuild a chain into a
tree. Setup repair now leaves the scan enable aside (a ``set_false_path -setup`` removed again right after the
repair, so the written constraints are the project's), and hold repair keeps it. The chain itself belongs to
placement and stays as it is.

Repair after the tree
---------------------

Flow-mode constraints, placement parasitics, both corners loaded, the ECO-banned cells barred:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Setup (scan enable aside)
     - WNS -3.284 ns, 144 endpoints
     - WNS -1.650 ns, 80 endpoints, 85 s
   * - Hold, 0.05 ns margin
     - WNS -0.311 ns, 633 endpoints
     - WNS +0.050 ns, 1,063 buffers, 25 s

The setup miss left in flow mode is ``u_core_clear_sync/meta``, which functional mode does not time the same
way (below). The hold buffers are all ``buf_2``, none of the banned delay cells.

After the tree (``make report-cts``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, ss_100C_1v60
     - -0.006
     - -0.0
     - +0.127
     - 0
   * - func, ff_n40C_1v95
     - +4.384
     - 0
     - -0.019
     - -0.03
   * - shift, ss_100C_1v60
     - +4.600
     - 0
     - +0.127
     - 0
   * - shift, ff_n40C_1v95
     - +10.056
     - 0
     - -0.019
     - -0.03

The worst functional setup paths end in lane 0's correlation sums (``c_real[12]``, -0.006 ns). The two hold
misses at ff are scan inputs in the accumulator bank (``term[38].complex.imag_value[39]/SCD``, -0.02 ns),
which flow-mode repair had met with its 0.05 ns margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Hold buffers
     - 1,045 ``buf_2``, 5,230 um2, 0.57% of 925,002 um2 cell area (limit 3.5%)
   * - Clock-tree stage run time (``do-4_1_cts``)
     - 6 min 49 s, of which the POST hook 4 min 3 s

Global route
------------

The flow's global route (``flow/global_route_pre.tcl``: met1 to met4, adjustments 0.45, 0.35, 0.10 and 0.10,
tie-cell padding, ECO-banned cells barred) was first run with the stock 30 congestion iterations. After 30
iterations 8,301 gcells were still congested, and single gcells over the bank carried up to 1,628 routes on
16 tracks. Half of the nets there were clock nets of the bank's word trees. The router then began taking the
tree's double-spacing rule off the congested clock nets, about 27 nets a round of iterations, and the run was
stopped. The 168 word gates stand together (x 1,645 to 1,880 um, y 1,414 to 1,517 um), while each word's 40
registers are spread over the bank by bit, so every word tree spans the whole bank.

The rule now stays only on the two trunk trees, and the PRE hook takes it off the other 467 clock nets. With
five iterations and ``-allow_congestion`` (a diagnostic setting given on the command line, not in the
configuration), the route finished in 2 min 44 s after 3 min 32 s of pin access:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - met1
     - 594,979
     - 292,694
     - 49.2%
     - 256
   * - met2
     - 672,950
     - 306,016
     - 45.5%
     - 289
   * - met3
     - 699,210
     - 324,866
     - 46.5%
     - 3,597
   * - met4
     - 472,127
     - 143,550
     - 30.4%
     - 1,660
   * - Total
     - 2,439,266
     - 1,067,126
     - 43.8%
     - 5,802

Wire length was 9.56 m over 105,470 nets. The congestion report lists 1,767 gcells, none more than 4 routes
over, all but a few in the square from 1,250 to 2,000 um in x and y over the accumulator bank. Their nets are
``u_adapt`` signals (16,778 mentions) and clock nets (7,323).

.. image:: 05-global-route-congestion.png

The picture (``scripts/congestion_picture.tcl``, 400 x 281 gcells, SRAMs in grey) shows the fullest layer of
each gcell as route guides over the layer's raw tracks, from dark blue through green (half) and yellow (80%) to
red (full). A guide counts as a whole track in every gcell it covers, local nets included, and no adjustment
is taken off, so it reads higher than the router's own count (13,285 gcells at or over their tracks against
1,767 congested). It shows where the demand lies, over the bank and the adaptation logic north of the tables,
rather than the overflow itself.

The stage then stopped in the stock flow's incremental route after power recovery, which does not take
``-allow_congestion`` (GRT-0116), so no ``5_1_grt.odb`` was written and ``flow/global_route_post.tcl``
(antenna repair, supply connection) has not run yet. The picture and the timing below come from the same
route rerun in a scratch session on ``4_cts.odb`` with the same PRE hook (overflow 5,050: met1 250, met2 173,
met3 3,389, met4 1,238, wire 9.45 m, 3 min 26 s). With its parasitics and no repair at global route,
functional timing at ss was setup WNS -2.688 ns (TNS -156.6 ns) and hold WNS -0.418 ns, and at ff setup
+4.296 ns and hold -0.289 ns. The detours around the congestion account for part of that, and the stock
repair after global route has not run on it.

Next steps
----------

The bank needs its word registers placed with their gates, or gates placed at their words, before global
route can close. The run 04 placement (density 0.40) has not been through the tree yet. The scan-enable
chain should become a tree at placement, and detailed routing waits for a route without overflow.
