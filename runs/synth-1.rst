First synthesis of the full RTL
===============================

We synthesized ``moire_tx`` with ``make synth`` as soon as every file in the design description
elaborated. The flow keeps the unit hierarchy and maps with ABC's area script, which maps for delay, with
the platform's adder map left out and Yosys's own ABC pass skipped. Counts are from Yosys's
``synth_stat.txt``, before the scan swap.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area (mm2)
     - SRAM area (mm2)
   * - First synthesis
     - 138,401
     - 13,840
     - 0.836
     - 1.523
   * - After the RTL changes of the same afternoon
     - 121,792
     - 13,376
     - 0.750
     - 1.523

The flops are 12,179 ``dfxtp``, 1,172 ``dfrtp`` and 25 ``dfstp``, and the RTL instantiates 213
``sdlclkp_2`` clock gates. The scan swap adds 6.3 um2 to each flop, 0.087 mm2 on the first netlist. The core
was sized from that first scanned netlist (0.922 mm2 of cells with 1.523 mm2 of SRAMs at 45%), which gives
2,748 x 1,977 um. The later netlist fills it to about 43%.

Synthesis settings
------------------

The cell count is well above the plan. We compared three ABC settings on the same RTL and timed each
netlist at ss, 1.60 V, 100 C in functional mode without wires, which shows logic depth alone.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Cell area (mm2)
     - Worst logic path (ns)
   * - Area script, no adder map, no Yosys ABC pass (the flow's setting)
     - 138,401
     - 0.836
     - 7.5, slack +4.3
   * - Area script with the platform's adder map
     - 87,981
     - 0.711
     - 21.4, slack -9.4
   * - ORFS defaults (speed script, adder map)
     - 64,321
     - 0.679
     - 21.3, slack -9.5

With the adder map, the full-adder cells form ripple chains, and a correlation lane's product
accumulation (``lane[0].correlation/ri_high``) takes 21 ns. The flow's setting gives carry-lookahead adders
and meets the period with margin, so we kept it.

It does not meet the size limit. The sign-off size check on the first netlist reports 131,630 cells
without buffers and ties, against at most 114,000 (1.5 times the planned 76,000). The two settings that fit
miss timing by 9.5 ns. This is left open for the RTL owners, since the flop count (13,376 against 10,000 to
11,000 in the plan) and the multiplier count drive it.
