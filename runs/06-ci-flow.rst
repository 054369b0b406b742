The CI flow from an empty work folder
=====================================

``make ci-flow FLOW_WORK=build/flow-ci`` ran synthesis through detailed placement, the
floorplan check, its test on a damaged copy, and early sign-off, in a folder with no earlier results.

First attempt
-------------

The new supply check after the grid stopped the flow::

   [WARNING PSM-0038] Unconnected shape on net VDD at (20.770um, 55.710um) - (22.150um, 56.190um), layer: met1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The 65 shapes belong to tie cells such as ``u_dpd/u_t0/u_macro_156``, which the floorplan step's tie repair
puts at the SRAMs' tied pins (``wmask0``, ``addr1``, ``csb1``), inside the macro outlines and off the rails.
Global placement moves them out, and on the placed database the same check reports both supplies in one piece.
The grid's connectivity is now judged after detailed placement only (``flow/detail_place_post.tcl``), and the
check after the grid keeps to supply pins.

Second attempt
--------------

The run went on from the grid and passed every step: the floorplan check (83 items), its test (all four
faults and the flow's supply check seen failing), and early sign-off (lock, sdc, constrained, exceptions and the
tap rule on 96,244 cells, SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis (90,181 cells, 14,119 flops)
     - 1 min 56 s
   * - Floorplan
     - 50 s
   * - Grid
     - 10 s
   * - Global placement
     - 6 min 33 s
   * - Repair of slew, capacitance and fanout
     - 3 min 15 s
   * - Detailed placement with the supply checks
     - 4 min 2 s
   * - From the grid to the end of early sign-off
     - 18 min 47 s

Functional timing at ss_100C_1v60 (placement parasitics, ideal clocks, typical SRAM view derated 10%, so an
estimate) is +0.404 ns of setup slack with no failing endpoint, and +0.584 ns of hold slack. The fast corner
has +4.273 and +0.166 ns. The worst path is the same as in run 04, from ``u_mapper/kind[0]`` to
``u_ingress/enc_ready``, followed by the IFFT product halves at +0.62 ns.
