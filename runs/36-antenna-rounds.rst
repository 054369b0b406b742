Antenna passes that repair what the last route breaks
=====================================================

Run 36 repeated the post-route round of fea537a on run 35's routed database, at the pinned twelve threads,
in a clone of fea537a with a copy of run 35's build folder: ``make repair`` (both corners extracted, then the
round into the ``frozen`` variant), then ``make signoff-run SIGNOFF_ARGS=--record`` and ``make views``. The
kit-update ECO, its sign-off with ``--record`` and its views ran beside them in a second clone of fea537a,
on run 36's frozen layout. The synthesis, placement, tree and base routing are run 35's, since fea537a
changes only the round's antenna passes, the Makefile's targets and the crossing waivers' text
(``flow/post_route_repair.tcl``, ``flow/antenna_diodes.tcl``). The round ran from 03:50 to 04:52, the frozen
sign-off to 06:23, its views to 06:38, the ECO from 05:00 to 05:52, its sign-off to 07:16 and its views to
07:28.

The RTL of run 35 and run 36 (2278040) does not have the later mend of ``ABORTS`` (commit 17390cf: a converter
reset or FIFO fault that stops a PPDU in its tail and the PPDU accepted behind it counted one abort, not
two). So run 36's databases are not delivered; the delivered layout of the mended RTL is run 37's.

.. image:: 36-frozen-layout.png

The frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan
flops yellow, the converter domain's pink and other cells green (``scripts/layout_picture.tcl``). It is
drawn from run 36's frozen database and looks as run 35's did: the round moves no cell but its buffers and
diodes.

The round's antenna passes
--------------------------

The round now runs up to three antenna passes after its first detailed route. Passes 1 and 2 run the flow's
``repair_antennas`` with a 30% ratio margin and then place the project's own diodes
(``flow/antenna_diodes.tcl``) beside each violating pin whose net ``repair_antennas`` left alone. The last pass
places the project's diodes alone. Each pass legalises its new cells with the others fixed, takes the wires
of the changed nets off and routes again.

.. list-table::
   :header-rows: 1

   * - Step
     - Diodes
     - Detailed route
     - Antenna check after it
   * - Round's first route (repairs, then route)
     - -
     - 514 s, 0 violations
     - 2 nets, 2 pins (T3's address bits 2 and 3)
   * - Pass 1: ``repair_antennas`` (299 violations found at its margin)
     - 398
     - 1,021 s, 0 violations
     - 10 nets, 13 pins
   * - Pass 2: ``repair_antennas``, with GRT-0243 ("Unable to repair antennas on net with diodes")
     - 83
     - 700 s, 0 violations
     - 1 net: ``u_dpd/net16416`` at ``u_dpd/u_t0/place16416/A``
   * - Pass 3: the project's diodes alone
     - 7 beside ``u_dpd/u_t0/place16416/A``
     - 505 s, 0 violations
     - 0 nets

``u_dpd/net16416`` is the met3 net that failed run 35's sign-off; it broke the rule in the route of pass 2 in
both runs. On run 35's frozen layout, the same seven diodes placed in a session of their own, with the same
legalisation and route, also gave no antenna violation and no router violation. After the round the
flow's timing read setup +0.581 ns and hold +0.273 ns at ss, hold +0.032 ns at ff, with no slew or
capacitance violator.

Sign-off
--------

**SIGNOFF PASS moire_tx: 29 passed**, with frozen, rebuilt, levels, faults and record not applicable, and
every project check passing (``make signoff-run`` exit status 0). The antenna check passed its one item; drc
took 3,782 s. **SIGNOFF PASS moire_tx_eco: 30 passed**, with rebuilt, levels, faults and record not
applicable, and every project check of the ECO passing. Both sets of views were read back against the
netlist's 144 port bits (frozen in 863 s).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Frozen layout
     - ECO
     - Limit
   * - Setup at ss, func / shift
     - +0.582 / +4.674 ns
     - +0.073 / +4.503 ns
     - >= 0, ECO toward +0.05
   * - Hold at ss, tt, ff
     - +0.273, +0.090, +0.032 ns
     - +0.298, +0.106, +0.052 ns
     - >= 0
   * - clk_core insertion delay at ss (project check)
     - 4.010 to 4.589 ns
     - 4.156 to 4.763 ns
     - 5.0 ns, ECO 4.95 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.469 / 0.243 / 0.145 ns
     - 0.519 / 0.262 / 0.158 ns
     - 0.6 (aim 0.45)
   * - Sign-off's clock skew; clock transition at tt
     - 0.447 ns; 120.57 ps
     - 0.494 ns; 127.04 ps
     - -; 150 ps, ECO 145 ps
   * - Power at full load, tt (clock network)
     - 68.71 mW (13.51)
     - 70.24 mW (14.02)
     - 74.0 mW (16.0), ECO 76.0 mW
   * - Idle power against full load (project check)
     - 9.39%
     - 9.21%
     - 15%
   * - Hold-buffer area (project check)
     - 0.07% (132 buffers)
     - 0.07% (140 buffers)
     - 8%
   * - Current density, supply / clock / signal (project check)
     - 0.893 / 0.732 / 0.235
     - 0.908 / 0.774 / 0.288
     - 1.0
   * - IR drop, worst rail
     - 4.38 mV
     - 4.542 mV
     - 2%
   * - Cell area; wire length
     - 0.979 mm2; 5.16 m
     - 1.005 mm2; 5.17 m
     - -
   * - Spare cells (project check)
     - 4,117 cells, worst reach 143.3 um (549.1 um in the channels)
     - 4,117 unchanged
     - 150 um, 800 um in the channels

The ECO replaced 2,897 xor2_1 and 533 xnor2_1. Its first round took setup from +0.276 ns to -0.384 ns with
the banned cells replaced (50 slew violators) and back to +0.095 ns; its second round ended at the +0.073 ns
that sign-off reads.

What was not run
----------------

The metal-only rehearsal (record 32) was not repeated on this layout. ``runs/signoff.csv`` and the
README's table were not taken from run 36, whose RTL lacks the ``ABORTS`` mend; they come from run 37.
