Layout of 17390cf: frozen layout signed off, ECO misses setup by 1.6 ps
=======================================================================

Run 37 laid out the RTL of 17390cf (the five function mends of 2278040 and the ``ABORTS`` mend) with the
post-route round of fea537a, on a clean clone at the pinned twelve threads: ``make layout`` from 17:36 to
20:47, ``make signoff-run SIGNOFF_ARGS=--record`` to 22:36 and ``make views`` to 22:49. The kit-update ECO ran
in a second clean clone of 17390cf on run 37's frozen layout: ``make eco`` from 20:48 to 22:17, ``make
eco-signoff SIGNOFF_ARGS=--record`` to 23:45 and ``make views-eco``.

.. image:: 37-frozen-layout.png

The frozen layout, with the 179 spare islands outlined (cyan), the SRAMs in blue, the core domain's scan
flops yellow, the converter domain's pink and other cells green (``scripts/layout_picture.tcl``).

The ABORTS mend
---------------

A converter reset or FIFO fault that stopped a PPDU in its tail and the PPDU accepted behind it raised one
abort pulse, and ``ABORTS`` grew by one for two PPDUs lost. Ingress now raises ``abort_pair`` with the pulse
when the event finds the tail pending and a window open or a header refused, and the register file adds two,
saturating. ``top_tb`` ``conv_reset_tail_pair`` sends two well-formed PPDUs back to back and resets the
converter side for eight converter cycles with 1 to 6 of the first PPDU's samples left, both PPDUs in flight
(probed in the design). On the RTL of 2278040 it failed all six rounds at one and four lanes (``ABORTS`` +1);
on 17390cf it passes at both, and ``make unit`` passes whole. Sign-off's mutants check drew the same one
survivor as in run 35 (``abort_toggle`` stuck at 0 in its update), none in the new logic.

Frozen layout
-------------

Synthesis gave 87,312 cells. The tree stage put 221 pads in (220 in its first balance, 1 in its second) and
its repair 96 hold buffers. Global routing ended with no overflow at 6,775,606 um; detailed routing with the
router's antenna loop ended with no violation after 1 h 40 min. The post-route round lifted 20 clock subtrees
(53 short leaves kept), put in 12 hold buffers and routed in 760 s with no router or antenna violation, so
none of its antenna passes ran.

**SIGNOFF PASS moire_tx: 29 passed**, with frozen, rebuilt, levels, faults and record not applicable, and
every project check passing (``make signoff-run`` exit status 0); the views were read back on all 144 port
bits. Sign-off's figures: setup +0.505 ns at ss, hold +0.012 ns at ff, sign-off clock skew 0.419 ns, clock
transition 114.63 ps at tt, 68.54 mW at full load (clock network 13.29 mW), IR drop 4.362 mV.

Kit-update ECO
--------------

**SIGNOFF FAIL moire_tx_eco: 29 passed, slack failed.** One of 30,632 endpoints misses setup at ss in the
functional mode by 0.0016 ns: ``u_adapt/lane[0].correlation/b_real[9]`` to ``rr[64]``, the same correlation
lane as the ECO setup miss of run 27. The ECO's own timing on its extraction with the updated rules read
+0.037 ns after its first round. Hold at ff is +0.050 ns. The ECO's project checks were run by
``make eco-signoff`` after the verdict; the ECO's views were read back on all 144 port bits.

What was not run
----------------

This run did not repair the ECO again; ``runs/signoff.csv`` took its frozen rows only with record 38. The
figures of the ECO's project checks were not read into this record. Run 38 (record 38-release-1.4) repaired
the ECO with a third round on this run's second-round database; run 37's frozen layout and run 38's ECO
database are release 1.4.
