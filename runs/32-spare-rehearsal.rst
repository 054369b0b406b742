Spare-cell rehearsal on run 29's frozen layout
==============================================

Run 32 made one typical late change with spare cells alone on run 29's frozen layout (0b6aebf, 192 islands),
with ``make spare-rehearsal`` (``eco/spare_rehearsal.tcl``, then ``eco/spare_rehearsal_measure.sh``). No
cell was added, removed, resized or moved. Only connections changed, and only the changed nets were taken up
and routed again incrementally. The first attempt (89dc17d, one thread) ended with one antenna violation on a
net that the router had moved. The second attempt (322057f, two threads) repaired it and is the run's result:
``build/spare-rehearsal/flow/results/sky130hd/moire_tx/rehearsal/6_final.odb``.

The change
----------

The change is a sixth sticky bit of the register file's flag register (bit 5), in the form that synthesis gave
the other five flags: set by an event, cleared by a write of one to its bit, reset with the flags and clocked on
their free clock, so that it sees the same edges. The bad-packet event (``u_ingress/event_bad_packet``) stands
for the new event, since it is registered and lies beside the register file. The script picks the island
nearest the five flag registers whose spares all stand tied off. That is island 154, whose box centre is
89.4 um from the flags' centre. The clock comes from ``clknet_0_clk_core_free_3``, the free branch one level
above the flags' leaves: ``clkbuf_0_clk_core_free_3`` (``clkbuf_8``) drives four leaf buffers, which clock 40
registers, the five flags among them. The inverted write strobe of the flag register is found by query as the
one net shared by the D cones of all five flags.

.. list-table::
   :header-rows: 1

   * - Spare
     - Pin
     - Net after the change
   * - ``spare_i154_inv_0``
     - A, Y
     - ``u_ingress/write_data[5]``, ``flag5_write_data_n``
   * - ``spare_i154_o21ai_0``
     - A1, A2, B1, Y
     - ``flag5_write_data_n``, ``u_ingress/u_register_file/net12965`` (inverted strobe), ``flag5``,
       ``flag5_keep_n``
   * - ``spare_i154_inv_1``
     - A, Y
     - ``u_ingress/event_bad_packet``, ``flag5_event_n``
   * - ``spare_i154_nand2_0``
     - A, B, Y
     - ``flag5_keep_n``, ``flag5_event_n``, ``flag5_next``
   * - ``spare_i154_clkbuf_0``
     - A, X
     - ``clknet_0_clk_core_free_3``, ``flag5_clock``
   * - ``spare_i154_dfrtp_0``
     - CLK, D, RESET_B, Q
     - ``flag5_clock``, ``flag5_next``, ``net15401`` (the reset buffer of ``flags[0]``, 25.8 um away),
       ``flag5``
   * - ``spare_i154_mux2_0``
     - A1
     - ``flag5``, standing for the read path (A0 and S stay tied, X open)
   * - ``spare_i154_diode_0``
     - DIODE
     - ``clknet_0_clk_core_free_3`` (antenna repair)

The used inputs left their tie nets, and the script wrote the eight used spares to ``used_spares.txt``.

Route
-----

Fourteen nets lost their wires: the six new nets, the five existing nets that gained a pin, and the island's
three tie nets. The incremental global route and the detailed route took them up again. Both attempts routed
them alike: 40 violations in the first pass, none after the fourth (2,147 s at one thread, 1,127 s at two). The
detailed router also moved eight nets that the change does not connect while it cleared those violations, two
clock nets among them (``clknet_0_u_obs_fifo\/word_clk_core`` and ``clock_lift_net_1719002``). The antenna
check after this first route found two nets over a ratio:

::

   Net: u_ingress/net16014
     Pin:   u_ingress/u_register_file/_3473_/A1 (sky130_fd_sc_hd__a21oi_1)
       Layer: met2
         Partial area ratio:  494.31
         Required ratio:  400.00 (Side area) (VIOLATED)
   Net: clknet_0_clk_core_free_3
     Pin:   spare_i154_clkbuf_0/A (sky130_fd_sc_hd__clkbuf_4)
       Layer: met3
         Partial area ratio:  624.08
         Required ratio:  400.00 (Side area) (VIOLATED)

The clock branch is the change's own net, and its new wire runs on met3 and met4 like every clock net, so the
ratio broke at the island's ``clkbuf_4`` and not at the flop. ``u_ingress/net16014`` is one of the moved nets:
run 29 had it on met1 and met2 (359.48 um), and the router had put 138.92 um of it on met3.

The first attempt checked only the changed nets. It gave the branch the island's first diode and routed the
branch and the tie net again, and its final whole-layout check still found ``u_ingress/net16014`` over the
ratio. The script now checks the whole layout after each route, gives a diode to a changed net, and routes any
other net over a ratio again. In the second attempt this took the branch (with the diode), the tie net and
``u_ingress/net16014`` up again, the router cleared 8 violations in two passes (1,177 s), and the next check
found no net over a ratio:

::

   rehearsal: round 1: 2 nets over an antenna ratio, 1 of them changed nets: u_ingress/net16014 clknet_0_clk_core_free_3
   rehearsal: spare_i154_diode_0/DIODE spare_i154_tie0_lo -> clknet_0_clk_core_free_3
   rehearsal: round 2: 0 nets over an antenna ratio, 0 of them changed nets:
   rehearsal: 0 nets with antenna violations after routing
   rehearsal: 0 routing violations after detailed routing
   rehearsal: every instance keeps its master, place, orientation and status

``u_ingress/net16014`` is back on met1 and met2 (362.92 um). On the final route the branch passes the check
with the diode and also with it taken off, so the diode was needed for the first route only.

Figures
-------

Both layouts were extracted with the flow's own extraction (``flow/extract_corners.tcl``: the kit's rules,
maximum at ss and minimum at ff). It extracts no typical corner, so the skew
check's tt sessions take the ss wires. On run 29's layout this extraction reads clk_core at 4.083 to 4.602 ns at
ss, against 4.084 to 4.603 ns on sign-off's extraction (record 29). The table gives the second attempt. The first
attempt's figures differ by 3 ps at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29's frozen layout
     - After the change
   * - Instances with another master, place, orientation or status
     - -
     - 0 of 521,587
   * - Routing violations after detailed routing
     - 0
     - 0
   * - Nets over an antenna ratio
     - 0
     - 0
   * - Nets with other wires (not connected to the change)
     - -
     - 22 (8)
   * - Branch arrival (leaf buffer inputs), ss and ff
     - 3.883 to 3.885 ns, 1.443 to 1.444 ns
     - 3.902 to 3.904 ns, 1.453 to 1.454 ns
   * - The branch's other 40 registers, ss and ff
     - 4.221 to 4.254 ns, 1.568 to 1.584 ns
     - 4.255 to 4.289 ns, 1.582 to 1.598 ns
   * - New flop's clock arrival and slew, ss
     - -
     - 4.187 ns, 0.047 ns
   * - New flop's clock arrival and slew, ff
     - -
     - 1.549 ns, 0.020 ns
   * - clk_core insertion delay at ss (skew check)
     - 4.083 to 4.602 ns
     - 4.083 to 4.602 ns
   * - clk_core skew at ss, tt, ff (skew check)
     - 0.452, 0.271, 0.151 ns (14,739 sinks)
     - 0.452, 0.271, 0.151 ns (14,740 sinks)
   * - New flop's setup and hold slack at ss
     - -
     - +7.197 ns, +0.935 ns
   * - New flop's setup and hold slack at ff
     - -
     - +10.690 ns, +0.241 ns
   * - Branch wire (``clknet_0_clk_core_free_3``)
     - 243.70 um (92.90 met3, 91.80 met4)
     - 281.76 um (107.98 met3, 154.36 met4)
   * - Wire on the flop's CLK and D
     - -
     - 1.38 um, 16.42 um
   * - Write-data bit (``u_ingress/write_data[5]``)
     - 59.26 um
     - 167.71 um
   * - Event, strobe and reset nets
     - 187.19, 158.52, 248.26 um
     - 195.82, 176.82, 280.91 um

The worst setup path into the new flop starts at the write address register and runs through the flag
register's decode and its strobe buffer. The worst hold path at both corners is the flop's own loop through the
o21ai and the nand2.

The specification's clock plan holds on this change:

- The branch one level above the leaves arrives at 3.903 ns at ss, inside the stated 3.9 to 4.6 ns.
- The new flop lands at 4.187 ns, inside the tree's window of 4.083 to 4.602 ns, 68 ps ahead of the other
  registers of its own branch. The earliest and latest sinks and the skew of 0.452 ns are unchanged.
- The branch's other registers arrive 34 to 35 ps later at ss and 14 ps later at ff. The review estimated
  about 37 ps for 100 um of wire on a leaf. Here 38 um of branch wire and the clkbuf_4's input were added one
  level higher.
- The clkbuf_4 stands in the island beside the flop, so CLK and D carry 1.4 and 16.4 um of wire. The antenna
  risk moves to the clkbuf_4's input on met3, which broke its ratio on the first route and took one of the
  island's two diodes. The write-data bit gained 108 um of wire to the island's inverter and passed.

Spare check
-----------

``scripts/spare_check.sh --used used_spares.txt --islands`` with 0b6aebf's list, on the changed layout:

::

   islands: 192 of 192 complete, 4416 spare cells
   ties: 0 spare pins off their tie nets or outputs connected
   used: 8 spares listed as used and left out of the tie-off item
   SPARE CHECK FAIL: reach: 5 of 100922 cells outside the channels beyond 150 um of an island centre, worst u_dpd/u_t0/wire18876 at 335.7 um

The reach miss is run 29's own (record 29), which the 179-island list (ed223d2) addresses. The check's
bad-input test passed on the 179-island placement trial: an untied spare not listed fails the tie-off item,
listed it leaves it (3 pins, then 2), and a listed spare still tied and a listed cell that is no spare each
fail.

Run 33: the same change on run 30's frozen layout
-------------------------------------------------

Run 33 ran ``make spare-rehearsal`` of c366160 at eight threads on run 30's frozen layout (179 islands), in
13 min 27 s. The script chose island 041, 59.9 um from the flags, and used seven spares (inverters, ``o21ai``,
``nand2``, ``clkbuf_4``, ``dfrtp`` and ``mux2``). No diode was needed this time.

::

   metal only:        0 of 522077 instance lines differ in master, place, orientation or status
   routing:           0 violations after detailed routing
   rerouted nets:     16, of which 2 not connected to the change: clknet_0_u_obs_fifo\/word_clk_core u_ingress/u_register_file/_1262_
   antennas:          0 (0 changed) nets over a ratio after the first route, 0 at the end:
   REHEARSAL PASS: metal only, routed clean, no antenna violation, new flop inside the tree's window, skew within its limit

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Before
     - After
   * - The flags' branch, arrival at its four leaf inputs, ss
     - 3.978 to 3.979 ns
     - 3.985 to 3.987 ns
   * - Its 40 registers, ss
     - 4.338 to 4.366 ns
     - 4.351 to 4.376 ns
   * - New flop's clock arrival, ss / ff
     - -
     - 4.277 / 1.576 ns
   * - New flop's setup at ss, hold at ff
     - -
     - +7.577 ns, +0.248 ns
   * - clk_core at ss (skew check), skew
     - 4.107 to 4.654 ns, 0.448 ns
     - 4.108 to 4.654 ns, 0.447 ns

The spare check with the seven used spares passes every item on the changed layout. The moved clock net of
the observation FIFO's word clock left the skew figures unchanged.

Not run
-------

- Sign-off was not run on the changed layout, so its DRC, LVS, equivalence and gate simulation of the change
  are unchecked, and so is sign-off's frozen check on the base layers.
- The read path ends at the spare mux2, whose output stays open. The flag's function was not simulated.
- Timing and skew were read on the flow's extraction, not sign-off's, and the tt skew on the ss wires. They
  rest on the typical-only SRAM model. Only the new flop's paths were timed, not the moved nets' paths.
- The two attempts ran at different thread counts, and a repeat matches only at the same count. The same
  limits hold for run 33.
