Clock tree and first global route
=================================

This run took the run 03 placement (``PLACE_DENSITY`` 0.50) through the clock tree, timing repair on the
built tree and a diagnostic global route. It was copied into its own work folder and run stage by stage::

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
