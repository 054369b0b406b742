Function mends and the layout of 2278040
========================================

Run 35 laid out the RTL of 2278040, which mends five function bugs that top-level simulation of release
1.3's RTL found, with one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of that commit at the
pinned twelve threads. It started at 20:34. The frozen layout was written at 00:11, and its sign-off failed
on one antenna rule. The kit-update ECO ran beside that sign-off in a clone of its own on the same frozen
layout. Both runs were stopped before the ECO's sign-off (see What was not run), so ``runs/signoff.csv``
still comes from run 34.

.. image:: 35-frozen-layout.png

The frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan
flops yellow, the converter domain's pink and other cells green (``scripts/layout_picture.tcl``).

The mends
---------

Each bug broke a rule of the interface or the plan on legal input. Each unit test below failed on the RTL
of 0d1b023 and passes on 2278040 (``make unit``, 4 min 24 s).

.. list-table::
   :header-rows: 1

   * - Bug and cause
     - Mend
     - Test, and its result on 0d1b023
   * - Two aborts one to three core cycles apart (a payload length error, then a refused header) flipped the
       flush toggle and flipped it back before the 16 MHz clock sampled it. No flush happened, the aborted
       PPDU's words ran on to an underflow, and that fault aborted the next PPDU.
     - The core changes the toggle only after the converter side has returned its last change
       (``abort_seen`` through ``u_abort_ack_sync``), and holds aborts in between as one more request.
     - ``crossing_tb``: two aborts 1, 2 and 3 cycles apart at each core cycle of a converter period and 12
       phases; 4, 3 and 2 of 5 offsets failed. ``top_tb`` ``abort_pair``, ``abort_pair_early``: failed at 4
       and 2 of 10 phases (ABORTS 3, ``FIFO_FAULT`` set).
   * - An abort right after a complete PPDU (a refused header, an early ``enc_last``) flushed that PPDU's last
       7 or 8 samples from the converter FIFO.
     - An abort asks for a flush only when its PPDU has written words since the last PPDU's last word.
     - ``crossing_tb``: one abort 2 to 50 cycles after a complete PPDU's last write; 35 of 50 delays cut it.
       ``top_tb`` ``tail_refused``, ``tail_early``: 4,472 of 4,480 samples.
   * - A converter reset in a PPDU's last ten samples cut it with no abort, because the window closes at the
       last predistorter sample while the samples are still in the FIFO.
     - The converter side toggles ``tail_toggle`` when the last sample has been presented, and the core keeps
       ``tail_pending`` until then. A converter reset, FIFO fault or underrun aborts while the window is open
       or the tail is pending.
     - ``top_tb`` ``conv_reset_tail``: no ``PPDU_ABORT`` with 1 to 10 samples left.
   * - A capture still waiting for feedback survived a converter reset, which empties the observation FIFO,
       and held a commanded correlation until the next PPDU.
     - The core's view of the converter reset ends a running capture with ``CAPTURE_CANCEL``.
     - ``top_tb`` ``capture_reset``: STATUS 0x202 and no cancel; terms not ready 47,969 cycles after the
       command.
   * - A read left the queue when its last word was issued, so reads held in the output buffer did not count
       against the queue's four, and an accumulator read did not hold a correlation.
     - An entry is released when its ``sts_last`` word leaves the status port; issued entries are marked.
     - ``ingress_tb``: six, five and five of nine 1-, 2- and 3-word reads answered. ``top_tb``
       ``read_hold``, ``read_hold_auto``: correlation busy 3,997 and 4,115 cycles before the read's
       ``sts_last``.

The crossing waivers in both sign-off configurations name the new toggles and state the acknowledgement
rule. Sign-off's mutants check draws one survivor in the new logic (``abort_toggle`` stuck at 0 in its
update); with that change made by hand, ``crossing_tb`` fails at all twelve phases. The locked bench passes
unchanged. The clock-skew check's bad-input test needed six delay buffers in place of four on this tree
(commit b877913).

Frozen layout
-------------

The flow repeated release 1.3's stages on the new netlist: 256 pads in the tree stage's balance and 8 in its
second, 129 hold buffers from the tree stage's repair (46 in run 34), clk_core 4.299 to 4.789 ns at ss on
placement before padding, global route 6,762,110 um with no overflow on any layer, detailed route clean
after 47 min, and the router's antenna loop down to two nets. The post-route round's two antenna rounds left
one of them.

**SIGNOFF FAIL moire_tx: 28 passed, antenna failed**, with frozen, rebuilt, levels, faults and record not
applicable:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 296 s
           fail nets: 1 nets break an antenna rule: u_dpd/net16416 on met3 at u_dpd/u_t0/place16416/A
           (ratio 3666.04, at most 3651.92)

The net runs from a ``buf_4`` at x = 1,356 um to T1's ``din0[13]`` and to the ``buf_4`` in front of T0, about
960 um, mostly on met3, and already carries four diodes beside T0's buffer. Its side-area ratio is 0.4% over.
It broke the rule in the detailed route of the round's second and last antenna pass, so no pass was left to
repair it. The router's loop had left two other nets, T3's address bits 2 and 3, which the round's first pass
repaired. After the run, repair_antennas on this frozen layout gave the net ten more diodes, so the flow's
repair does take nets that carry diodes; its GRT-0243 warning in the second pass ("Unable to repair antennas
on net with diodes", given where it finds that no diode helps) names no net. The next layout needs a pass that
can still repair what the last pass's route breaks (run 36).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction unless named)
     - Release 1.3 (run 34)
     - Run 35
     - Limit
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 28 passed, antenna failed
     - SIGNOFF PASS
   * - Setup at ss, func / hold at ss, tt, ff
     - +0.314 / +0.305, +0.068, +0.020 ns
     - +0.582 / +0.273, +0.090, +0.032 ns
     - >= 0
   * - clk_core insertion delay at ss (project check)
     - 4.109 to 4.656 ns
     - 4.010 to 4.589 ns
     - 5.0 ns
   * - clk_core skew at ss / tt / ff (project check)
     - 0.448 / 0.264 / 0.167 ns
     - 0.469 / 0.243 / 0.145 ns (over the 0.45 ns aim at ss)
     - 0.6 (aim 0.45)
   * - Sign-off's clock skew; mean clk_core arrival at ss; clock transition at tt
     - 0.427 ns; 4.187 ns; 128.89 ps
     - 0.447 ns; 4.107 ns; 120.57 ps
     - -; -; 150 ps
   * - Power at full load, tt (clock network)
     - 68.38 mW (13.18)
     - 68.71 mW (13.51)
     - 74.0 mW (16.0)
   * - Idle power against full load (project check)
     - 9.09%
     - 9.39% (4.603 mW idle, 49.017 mW at full load, standard cells)
     - 15%
   * - Hold-buffer area (project check)
     - 0.04% (69 buffers)
     - 0.07% (132 buffers, 660.6 um2)
     - 8%, frozen aim 3.5%
   * - IR drop, worst rail
     - 4.43 mV
     - 4.38 mV (0.24%)
     - 2%
   * - Cell area; wire length
     - 0.978 mm2; 5.18 m
     - 0.979 mm2; 5.16 m
     - -
   * - SRAM data-output load; clock buffers added after routing (project checks)
     - 5.23 fF; 20
     - 5.29 fF (``u_dpd/u_t2/u_macro/dout0[22]``, ss); 20, one leaf resized
     - 24.61 fF; 20
   * - Spare cells (project check)
     - 179 islands, 4,117 cells, worst reach 143.5 um (547.3 um in the channels)
     - 179 islands, 4,117 cells, worst reach 143.3 um (549.1 um in the channels)
     - 150 um, 800 um in the channels
   * - Floorplan, scan flush, four-state reset (project checks)
     - pass
     - pass (9 chains in 1,925 shift cycles; all outputs known after reset)
     - pass
   * - Routing, drc, lvs, rtl, gatesim, equiv, crossings, mutants
     - pass
     - pass (0 router violations, drc 3 of 3, lvs 11 of 11, rtl 7 of 7, gatesim 24 of 24, equiv 6 of 6,
       crossings 9 of 9, mutants 29 of 30 and 20 of 20)
     - pass

Kit-update ECO
--------------

``make eco`` ran on the failing frozen layout in a clone of 2278040 of its own, from 00:22 to 01:18 at
twelve threads, beside the frozen layout's sign-off. It replaced 2,897 xor2_1 and 533 xnor2_1. Its own
timing on extraction with the updated rules:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at ss before, after replacement and after repair
     - Cells added, removed, resized, moved
     - Route
   * - 1 (frozen layout, extracted with the updated rules)
     - +0.276, -0.384, +0.095 ns; 51 slew violators after replacement, 0 after repair
     - 22, 0, 3,448, 2,221
     - 0 violations
   * - 2 (round 1's layout, extracted again)
     - +0.015, +0.015, +0.051 ns
     - 0, 0, 2, 2
     - 0 violations

What was not run
----------------

The ECO database's sign-off, its project checks and the views of both databases were not run, and of the
frozen layout's project checks the current-density check was cut off when the run was stopped at 01:40 to
leave the machine to CI. The antenna net would stand in the
ECO database as well, since the ECO does not route it again. ``runs/signoff.csv`` was not taken from this
run, and the README's targets table stays release 1.3's.
