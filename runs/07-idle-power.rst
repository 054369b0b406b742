Idle power and hold area after the clock tree
=============================================

``scripts/idle_power.sh`` simulated the gate-level netlist of each database with the bench's ``idle`` and
``workload`` runs in Verilator and read the activity into OpenROAD at the typical corner. No SPEF exists yet,
so both figures use ``estimate_parasitics -placement`` and are estimates. Windows: idle 2,743.8 to 7,743.8 ns,
workload 312,963.7 to 317,963.7 ns (PPDU sending and correlation running). Standard-cell power excludes the
seven SRAMs.

.. list-table::
   :header-rows: 1

   * - Database
     - Clocks
     - Idle (mW)
     - Workload (mW)
     - Ratio
   * - run 03 placement (``3_place.odb``)
     - ideal, no tree
     - 3.48
     - 31.30
     - 11.1%
   * - run 05 clock tree (``4_cts.odb``)
     - propagated
     - 10.43
     - 56.27
     - 18.5%, over the 15% limit

The placed figure leaves out the clock nets, which are driven straight from the ports before the tree. After
the tree, 289 ``clkbuf_16`` on the ungated ``clk_core`` branch keep toggling in idle, about 6.2 mW, of which
3.1 mW is in the leaf buffers. The fix is in the tree: the free trunk must end at the unit gates, with the
registers that stay on the free clock (ingress, crossing control, synchronizers) on a small branch of their
own. Not run yet.

``scripts/hold_area.sh`` on the same clock-tree database counted 1,063 ``hold<N>`` ``buf_2`` buffers, 5,320 um2
of 925,002 um2 of cell area (0.58%), inside the frozen aim of 3.5%. It refuses the placed database because no
tree is built there. For the kit update it listed 2,892 ``xor2_1``, 484 ``xnor2_1`` and 96 ``clkdlybuf4s15_1``
(the run 03 port buffers, since replaced by ``buf_4``) as instances the ECO must replace.
