Spare islands and tree aims, stopped in detailed routing
========================================================

Run 28 was a full flow run of 95492ec at six threads, the first with the reworked spare islands (187 islands of
23 cells, the bank's word rows kept free, SRAM channels without islands) and the tree stage's first release 1.3
aims (bank words balanced between 4.45 and 4.80 ns, leaf slew limit 0.16 ns). It was stopped in detailed
routing once its tree stage had shown a new latest branch, in favour of run 29, which carries the fix.

Placement
---------

``spare_cells.tcl`` placed 187 islands and 4,301 spare cells, and ``bank_array.tcl`` then put all 6,720 word
registers on their columns with no spare on a register site. The spare check on ``3_place.odb``:

::

   islands: 187 of 187 complete, 4301 spare cells
   clearance: 0 islands in an SRAM channel or within 10 um of a macro
   reach: all 91470 cells outside the channels within 150 um of an island centre, worst u_adapt/bank/_30181_ at 149.8 um
   reach in channels: all 143 cells in the channels within 800 um of an island centre, worst u_adapt/capture/output_memory/u_macro_136 at 556.8 um
   SPARE CHECK PASS

The worst cell stood 0.2 um inside the reach, since islands over the bank stand further off their listed points
than elsewhere. The list's cover was then taken to 140 um (192 islands, bdcfba9), which leaves 10 um in hand.

Tree stage and global route
---------------------------

The tree stage read clk_core at 4.372 to 5.200 ns at ss on placement parasitics (release 1.2's tree stage: 4.621
to 5.105 ns). The latest branch was the adaptation gate's own, 158 registers at 5.122 to 5.200 ns, unpadded,
and the balance padded the ingress register file's, the shaper's, the MAC's, the line's and the table's branches
up to 5.04 to 5.12 ns after it. Record 26 (trials t5 to t8) gives the cause: the adaptation gate's branch root
also drove the wire to CY's ``clk1`` pin, 1,050 um from ``clk0``. Each SRAM's ``clk1`` now has a leaf driver of
its own (c2afbb9), and regions are cut at 200 sinks (3a9b64b).

Global routing had no overflow (6.75 m of wire, 25.5% of the resources) and timing repair found nothing to do.

Not reached
-----------

Detailed routing was stopped in its third optimization iteration with 15,602 violations left, which is normal at that point. The
post-route round, sign-off and the project's checks on a frozen layout were not run.
