Spare islands, clk1 leaves and 200-sink regions through sign-off
================================================================

Run 29 was a full flow run of 0b6aebf at eight threads: 192 spare islands of 23 cells on a 150 um lattice,
the tree stage with the bank words balanced between 4.45 and 4.80 ns, a leaf slew limit of 0.16 ns, a leaf
driver of its own for each SRAM's ``clk1`` and regions of at most 200 sinks (record 26, trials t7 and t8), the
SRAM setup derate and the current-density check. ``make layout`` ran from 17:17 to 18:58 and ``make
signoff-run`` from 18:58 to 19:36.

.. image:: 29-frozen-layout.png

The frozen layout, with every island outlined (cyan), the SRAMs in blue, the core domain's scan flops yellow,
the converter domain's pink and other cells green.

Tree
----

The tree stage read clk_core at 4.332 to 4.859 ns at ss on placement parasitics (skew 0.527 ns), against 4.621
to 5.105 ns in release 1.2. On the kit's extraction of the routed layout the latest sink was 4.602 ns, and after the
post-route round's 20 lifts clk_core read 4.126 to 4.602 ns there (0.476 ns), with 16 short leaves beyond its
limit of lifts.

.. list-table::
   :header-rows: 1

   * - Figure (frozen layout, sign-off's extraction)
     - Run 29
     - Release 1.2 (run 25)
   * - clk_core insertion delay at ss, every register and SRAM clock pin
     - 4.084 to 4.603 ns
     - 4.289 to 4.844 ns
   * - clk_core skew at ss, tt, ff (project check)
     - 0.452, 0.246, 0.150 ns
     - 0.490, 0.265, 0.184 ns
   * - Clock skew and latency (sign-off's figures)
     - 0.430 ns, 4.176 ns
     - 0.467 ns, 4.365 ns
   * - Clock transition at the registers, tt
     - 122.54 ps
     - 135.93 ps
   * - Clock-network and block power, tt, full load
     - 13.56 mW, 68.69 mW
     - 13.93 mW, 69.13 mW
   * - Idle power against full load
     - 9.29%
     - 9.96%
   * - Setup at ss, hold at ff
     - +0.291 ns, +0.025 ns
     - +0.565 ns, +0.015 ns
   * - Hold-buffer area
     - 0.02%
     - 0.09%
   * - Clock cells added after routing
     - 20
     - 20 and one resize
   * - Current density, worst ratio: supply, clock, signal
     - 0.888, 0.722, 0.236
     - 0.893, 0.710, 0.228
   * - Static IR drop
     - 4.41 mV
     - 4.32 mV
   * - Cell area (sign-off)
     - 0.979 mm2
     - 0.943 mm2

The latest sink at ss is 0.241 ns earlier than release 1.2's, so with the 0.154 to 0.20 ns that the kit update
added in run 25 the ECO would read about 4.76 to 4.80 ns, under the 4.95 ns aim. That is a forecast: no ECO
was run on this layout. The worst setup path is now in the first correlation lane's multiplier
(``u_adapt/lane[0].correlation/b_imag[0]`` to ``ri[14]``, +0.291 ns), where release 1.2's was the read engine's
address register (+0.565 ns).

Sign-off
--------

Every check that judges the design passed, and the verdict is SIGNOFF FAIL on ``record`` alone, whose figures
are release 1.2's: the spares raise the cell area beyond its tolerance, and setup slack moved by more than
0.25 ns.

::

   PASS  equiv        6 of 6 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1485 s
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 9.7937e+05, recorded as 9.4265e+05 (within 1.89e+04)
           fail setup_slack_ns: 0.29116, recorded as 0.56529 (within 0.25)
   SIGNOFF FAIL moire_tx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

The floorplan, scan flush (9 chains in 1,922 shift cycles), four-state reset, clock skew and insertion delay,
idle power, hold-buffer area, SRAM data-output load, clock cells and current density (with its test on bad
inputs) passed. The spare check failed on five cells:

::

   reach: 5 of 100922 cells outside the channels beyond 150 um of an island centre, worst u_dpd/u_t0/wire18876 at 335.7 um
   reach in channels: all 319 cells in the channels within 800 um of an island centre, worst u_dpd/u_t3/u_macro_95 at 541.8 um
   SPARE CHECK FAIL: reach: 5 of 100922 cells outside the channels beyond 150 um of an island centre, worst u_dpd/u_t0/wire18876 at 335.7 um

The worst is a ``buf_16`` that repair put at the core's south edge beside T1, where release 1.2's placement had
no cell and so no island was listed; the other four are antenna diodes at 152.9 to 157.9 um. On the placement
the worst cell had stood 149.7 um from its island, in a hole of the 150 um lattice. The list now sits on a
140 um lattice and covers the whole standard-cell area, not only release 1.2's cells (179 islands, ed223d2).

Not run
-------

The hand-off views, the kit-update ECO and its sign-off were not run on this layout.
