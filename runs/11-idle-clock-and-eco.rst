Clock tree for idle power, and a repair round on the routed layout
==================================================================

Run 11 starts from run 10's placement (``3_place.odb`` of the clean run on 8162c92, copied with its synthesis
and floorplan into a fresh work folder) and runs the clock tree, global and detailed routing again on
c497506, eight threads. Two earlier starts on the same placement were stopped: one at the clock tree to add the
leaf sizing below, one in global-route repair when the adaptation unit gate's enable missed setup by 0.22 ns
with every pad at the gate outputs.

Idle power in run 10
--------------------

Run 10's tree, with the idle and workload activity of its ``scripts/idle_power.sh`` run and placement
parasitics at the typical corner, split its 8.6 mW of idle standard-cell power as follows:

.. list-table::
   :header-rows: 1

   * - Cells that toggle in idle
     - Count
     - Idle power (mW)
   * - Free registers (ingress, crossing control, synchronizers)
     - 963
     - 3.32
   * - Free branch of the tree (clkbuf_16 and clkbuf_8 leaves)
     - 145
     - 3.03
   * - Pads in front of clock gates (clkbuf_2 chains)
     - 314
     - 1.01
   * - The builder's delay buffers on the trunk
     - 82
     - 0.84
   * - Trunk and port buffers, clock gates
     - 66
     - 0.42

Changes
-------

- Pads stand at a clock gate's output (1f7c756), where they stop with the gate, and go in front of the gate
  only while the gate's enable has less than one link and 0.5 ns of setup slack (c497506). The adaptation and
  mapper store gates, whose enables come from registers 11 ns down the tree, keep theirs in front.
- Free-branch leaves that drive only registers within 200 um are clkbuf_4 instead of clkbuf_8 (4a8bdff). On
  run 10's tree that saved 0.38 mW in idle and widened the free branch's spread at ss from 0.309 to 0.362 ns
  before padding.
- Of the builder's 99 delay buffers only 5 serve a single gate, so they stay where the builder put them.

After the clock tree
--------------------

Placement parasitics, as in run 10:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - Pads (first and second pass)
     - 701 and 85
     - 704 and 70
   * - Skew at ss, ``scripts/clock_skew.sh``
     - 0.612 ns
     - 0.581 ns (tt 0.365, ff 0.274)
   * - Idle power, ``scripts/idle_power.sh``
     - 16.05% (8.62 of 53.69 mW)
     - 14.28% (7.30 of 51.12 mW)
   * - Hold buffers after the tree
     - 1,794, 1.05% of cell area
     - 2,030, 1.05%
   * - Setup after repair
     - met
     - met, no violation left

Global and detailed routing
---------------------------

Global route overflowed 75 edges (met2 17, met3 43, met4 15), again only over SRAM pin edges, with 9.31 m of
wire. Repair resized 627 cells and added 204 buffers for slew and capacitance, resized 12 for setup (WNS
+0.002 ns) and added 488 hold buffers (hold WNS at the 0.05 ns margin). Antenna repair inserted 1,642 jumpers
and 13,535 diodes in five rounds and left 23 violations. Detailed routing went from 77,540 violations after the
first pass to 0 after eight passes; the stock antenna rounds after it inserted 541, 61 and 18 diodes, each
followed by a route back to 0 violations, and left one net over its ratio. Routing took 77 minutes.

.. image:: 11-routed-layout.png

The picture is ORFS's routing image from the final report of the base layout (``final_routing``), scaled to
1,000 pixels with ImageMagick. SRAMs are pink; the accumulator bank's vertical routing fills the upper right.

On sign-off's extracted parasitics (``make parasitics``, ``signoff run --only parasitics``), the project's checks
on the base layout read:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - Skew at ss, ``scripts/clock_skew.sh``
     - 0.965 ns
     - 0.944 ns (tt 0.533, ff 0.350), from ``u_dpd/square_re[0]`` to ``u_adapt/basis_unit/phi[211]``
   * - Idle power, ``scripts/idle_power.sh``
     - 15.55% (8.31 of 53.43 mW)
     - 13.80% (7.03 of 50.92 mW)

Idle power now meets the specification's 15% without an RTL change. Skew does not: routing moved the branches
apart again, as in run 10.

Repair rounds on the routed layout
----------------------------------

``make eco`` (``flow/eco.tcl``) reads the routed database and sign-off's SPEF at ss and ff, changes cells,
legalizes only new and resized ones, destroys and reroutes the nets whose pins changed, and writes the eco flow
variant. It also renames the scan port buffers without brackets and puts a buffer at each pin that the flow's
antenna rounds left over its ratio. Before any change, on the base layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - -0.827
     - -4.965
     - -0.193
     - -0.255
   * - fast
     - +3.546
     - 0
     - -0.121
     - -0.207

with 696 slew and 6 capacitance violators. Three rounds ran:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
   * - Clock step on, repairs on (82683c5)
     - 12 leaf drivers resized and 59 leaves split for clock transition, 35 pads; 13 setup resizes, 470 hold
       buffers, repair_design on 686 slew and capacitance violators; 1,444 cells, 3,644 nets rerouted
     - stalled at 12,227 violations from the fifth pass to the sixty-fourth, shorts among the accumulator
       bank's nets; stopped in the antenna round that followed
   * - Clock step off, repairs on (03d7c5c)
     - 10 setup resizes, 180 hold buffers, 746 resized and 92 buffers by repair_design; 1,049 cells, 2,894 nets
     - stalled at 10,392 violations from the sixth pass, again in the bank; stopped
   * - Clock step off, repairs off (0bf0433, ``ECO_REPAIR=0``)
     - 27 scan port names, 1 antenna buffer in the accumulator bank; 19 cells, 38 nets
     - 41 violations after the first pass, 7 shorts around the antenna buffer from the second pass on; the
       antenna check then found no violation
   * - Names only (e94b751, ``ECO_REPAIR=0 ECO_ANTENNA_BUFFERS=0``)
     - 27 scan port names; 18 cells renamed, 36 nets rerouted
     - 34 violations after the first pass, 3 met1 shorts at the north edge beside the scan ports from the
       fourth pass on
   * - Names before the starting state (4e4e182, same switches)
     - 27 scan port names, no net rerouted but the one whose pin the router could not reach (DRT-1231)
     - 14 violations after the first pass, 0 after the fourth; fill, final report and GDS followed

The clock step alone, run on the base layout's extracted nets without routing, left no leaf over 0.21 ns at
ss and took skew from 0.944 to 0.543 ns at ss (128 pads: branches at the gates' outputs, leaf chains in front
of leaf buffers, clkbuf_8 at SRAM clock pins). It did not reach a routed layout in this run.

The stage stops on any routing violation, so only the last round wrote an eco layout, which differs from the
base layout in its scan port names and one rerouted net. Each round took about 8 minutes to load the layout
and its SPEF and to make its changes, and 4 to 20 minutes of detailed routing on twelve threads. The router's incremental passes did not clear shorts that sit among
unchanged nets in full regions, even for 36 rerouted nets at the die edge. Detailed routing with all wires of the
changed nets' neighbours destroyed, or a full detailed route from the eco variant's global route, are the next
things to try; neither has been run.

Sign-off on the base layout
---------------------------

``signoff run signoff/moire_tx.toml -j 12 --out build/signoff/moire_tx-base`` on run 11's base layout (30
minutes, the drc deck most of it) ended in ``SIGNOFF FAIL`` on the same checks as run 10: 21 passed, among them
drc, lvs, routing, equiv, gatesim and crossings.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 base layout
   * - antenna
     - 1 net, ``u_adapt/bank/term[29].complex.imag_value[37]`` on met1, ratio 523 against 400
   * - parasitics, power, ir
     - the scan port buffer names, as in run 10
   * - electrical
     - 696 pins over slew at ss (worst 1.81 ns, at antenna diodes), 6 over capacitance, among them a table
       SRAM's ``dout0[29]`` at 86 fF against 27.6 fF
   * - slack
     - setup -0.827 ns at ss (15 endpoints), hold -0.192 ns ss, -0.161 tt, -0.119 ff from ``scan_in[2]``
   * - clocks
     - clock transition 359 ps at tt against 150 ps, 189 pins
   * - rtl
     - the tone mapper's 58 registers, as in run 10
   * - record
     - no ``runs/signoff.csv``

Sign-off on the eco layout
--------------------------

``make signoff-run VARIANT=eco`` (fourteen threads) on the last round's layout. With the scan port buffers
renamed, parasitics, power and IR passed their items: static drop 4.44 mV on VDD and 4.69 mV on VSS (0.26% of
1.8 V, limit 2%), fed at the 38 met5 points of each rail. The run failed on the pending rows for those three
checks, which nothing failed under any more, so they were removed from ``signoff/pending``. Antenna,
electrical, slack and clocks stood open with the base layout's figures above. Hold-buffer area on this layout
is 1.79% (``scripts/hold_area.sh --frozen``). Drc (31 minutes), lvs, routing, equiv, gatesim, crossings and
the other checks passed, 21 in all; rtl, antenna, electrical, slack, clocks and record stood open. The verdict
read ``SIGNOFF FAIL`` only for the three rows that the run showed to be closed; against the open items as
committed afterwards it is ``SIGNOFF OPEN``. The project's checks after it were stopped at landing; on the base
layout, which differs only in 27 names and one net, they read skew 0.944 ns and idle power 13.80% (above).
