The ECO's setup repair on extracted parasitics
==============================================

Run 27's kit-update ECO missed setup by 0.110 ns at sign-off on ``u_adapt/lane[0].correlation/ri[14]``,
while the ECO's own second round had read the design at +0.058 ns after its repair (record 27). Run 31 found
the cause and repeated that ECO, with the fix, on the same frozen layout.

Cause
-----

The parasitics were not the difference. On run 27's ECO database the kit's extraction (the ECO's own SPEF of
the round-1 layout) and sign-off's ss SPEF read the failing path at -0.117 ns and -0.110 ns. The difference
came from the repair itself. ``eco/eco.tcl`` set the resizer's estimate source to placement before its setup
repair, so each net that a resize touched was timed on its Steiner estimate from then on, and every other net
kept its extracted wires. In the second round the repair resized the 13-fanout buffer after the lane's
``b_imag[3]`` register (``place17343``) from ``buf_6`` to ``clkbuf_8`` on the estimate of its output net,
which reads far shorter than the routed net (0.155 pF). On the extracted wires the same change made the path
slower by 34 ps.

A replay of the second round's setup repair (slow corner only, the round's input database and SPEF) showed it
directly:

.. list-table::
   :header-rows: 1

   * - Estimate source during setup repair
     - ri[14] in the repair session
     - ri[14] with the SPEF read again
   * - placement (run 27's ECO)
     - +0.202 ns
     - -0.117 ns
   * - none, extracted parasitics kept
     - +0.064 ns
     - +0.064 ns

A ``detailed_routing`` source, which would extract touched nets again, crashed OpenROAD (signal 11) in the
same replay and is not used.

Fix
---

Setup repair resizes and swaps pins only, so every net keeps its wires and its extracted parasitics stay
valid. The ECO now runs it with no estimate source and sets the placement estimate afterwards, for hold repair
and the slew repair, which add buffers whose new nets have no extracted wires (8496383). The round reports its
figures after setup repair as ``sized``.

Result
------

Run 31 ran ``make eco`` of 8496383 at three threads on run 27's frozen layout (30e1ff6, the first island list
and release 1.2's tree) and sign-off's slack check alone on the result (``--only slack``, so no sign-off
verdict).

.. list-table::
   :header-rows: 1

   * - Setup WNS at ss
     - Run 27's ECO
     - Run 31
   * - round 1, after the banned cells are replaced
     - -0.487 ns
     - -0.487 ns
   * - round 1, after setup repair (the round's own figure)
     - +0.053 ns (18 resized, estimates)
     - +0.019 ns (19 resized, extraction)
   * - round 2, before repair (routed round 1, extracted)
     - -0.124 ns
     - -0.056 ns
   * - round 2, after setup repair
     - +0.058 ns (7 resized)
     - +0.055 ns (4 resized)
   * - sign-off slack
     - -0.110 ns
     - +0.060 ns
   * - sign-off hold at ff
     - +0.051 ns
     - +0.050 ns

Sign-off's worst setup paths are in the IFFT's butterfly (``difference_re[12]`` to ``k2_high_low[13]``,
+0.060 ns) and the first correlation lane (``b_real[11]`` to ``rr[65]``, +0.069 ns). Sign-off now agrees with
the second round's own figure within 5 ps.

Round 1 can no longer reach its 0.05 ns aim by resizing alone on this layout, and its routing costs about
0.075 ns, which the second round recovers. No other check of sign-off was run on run 31's ECO, since its
frozen layout is not release 1.3's.
