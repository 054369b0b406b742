Placement density and port buffers
==================================

Run 03 left most of the core west and east of the logic empty, and the placer's own estimate overflowed 31%
of its routing tiles. ``PLACE_DENSITY`` went from 0.50 to 0.40, and ``buffer_ports`` was given
``buf_4``, since it had picked ``clkdlybuf4s15_1`` for all 63 input buffers (0.38 ns at ss on ``enc_valid``, a
family that the kit update bans). The RTL also changed between the runs: the adaptation lanes and the
expansion now register the joined products before the conjugate sum and the final add (commit 2755205).

.. image:: 04-placement-density.png

Congestion
----------

Both placements were routed globally in a scratch session (met1 to met4, layer adjustments 0.6, 0.45, 0.2
and 0.15, three congestion iterations, clock nets routed as signals before the tree).

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow met1
     - met2
     - met3
     - met4
     - Total
     - Wire length (m)
     - Congested regions
   * - Run 03, density 0.50
     - 3,114
     - 328
     - 18,253
     - 14,366
     - 36,061
     - 9.02
     - 9,772
   * - Run 04, density 0.40
     - 1,382
     - 246
     - 13,981
     - 11,263
     - 26,872
     - 9.10
     - 5,853

In both runs 96% of the congested regions hold nets of the accumulator bank (``u_adapt/bank``), whose 168
word clocks and read multiplexer crowd met3 and met4 over it. The next largest shares are ingress (698 regions)
and lane 0 (574). The overflow is still far from routable. The tree will take the word clocks off the
signal layers, which this trial route cannot show, so the bank's wiring is the first thing to judge after the
tree.

Timing
------

``scripts/report_timing.tcl``, placement parasitics, ideal clocks, typical SRAM view derated 10% (estimates):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, ss_100C_1v60
     - +0.441
     - 0
     - +0.584
   * - func, ff_n40C_1v95
     - +4.270
     - 0
     - +0.166
   * - shift, ss_100C_1v60
     - +4.132
     - 0
     - +0.584
   * - shift, ff_n40C_1v95
     - +9.943
     - 0
     - +0.166

The worst functional path now runs from the mapper's symbol kind (``u_mapper/kind[0]``) through the IFFT's fill
control to ``u_ingress/enc_ready``, 10.97 ns. The next are the IFFT product halves (``u_ifft/k1_low_low``,
``k3_high_low``) at +0.68 to +0.77 ns. The adaptation paths of run 03 are gone, which is the RTL change rather
than the density. 17 pins are up to 0.06 ns over the SDC's 1.0 ns transition and 9 SRAM ``dout0`` pins sit at
their 0.03 pF limit, both left to the repair after the tree.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (SRAMs and clock gates included)
     - 90,181
   * - Flops
     - 14,119
   * - Instances after placement, 48,052 taps included
     - 144,282
   * - Utilization after placement
     - 46.3%
   * - Floorplan check
     - all 84 items passed, and the damaged copy failed
   * - Early sign-off
     - lock, sdc, constrained, exceptions and taps passed (SIGNOFF PARTIAL)
   * - Run time of ``make place`` from synthesis
     - 18 min 17 s (synthesis 1 min 54 s, floorplan 55 s, global placement 5 min 58 s, repair 3 min 2 s, detailed
       placement 3 min 31 s)

Supply pins after placement
---------------------------

A new floorplan-check item then found 39,528 supply pins off their nets in ``3_place.odb``, all on cells that
global placement and repair had added (``place*`` buffers). The stock flow joins them only in its final report.
Detailed placement now ends with ``global_connect`` and a supply check (``flow/detail_place_post.tcl``), and
pads tie cells by a site before legalization. Detailed placement was run again alone on the same repaired
placement. The check then passed all 83 items, and functional setup slack at ss became +0.394 ns (hold
+0.579 ns), the small change coming from the new legalization.
