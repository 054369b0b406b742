Accumulator bank as an array, and a leaner idle clock tree
=========================================================

Run 05 left 5,802 overflowing edges over the accumulator bank and an idle clock tree at 18.5% of full load.
This run (work folder ``build/flow-a``) changed both, from a fresh synthesis of the RTL of 2755205.

Bank array
----------

On the run 06 placement the bank's 37,140 cells (0.323 mm2) covered x 1,151 to 2,565 um and y 1,121 to
1,839 um. Each bit's 168 registers lay within about 200 by 180 um, while each word's 40 registers spread over
1,300 to 1,700 by 550 to 800 um. The placer had gathered the bank by bit, following the read trees, so each
word's clock net and its three select nets crossed the whole bank, about 700 nets of some 3 mm each in 1 mm2.

``flow/bank_array.tcl`` now sets the 6,720 bank registers out before global placement, one word to a row and
one bit to a column. Columns follow the tap pitch of 27.6 um, so that each register sits just right of a tap,
and words take every other row, leaving the rows between for the read trees. The real and imaginary words of
a term take neighbouring rows, since they share their read selects. The array spans x 1,358 to 2,432 um and
y 987 to 1,900 um. The registers are held (``FIRM``) through global placement and released in
``flow/global_place_post.tcl`` before legalization.

Placed timing at ss, func, ideal clocks: setup WNS +0.481 ns (run 06: +0.404), hold +0.385 ns, and +0.114 ns
at ff.

Idle clock tree
---------------

The run 07 tree kept 289 ``clkbuf_16`` toggling in idle. This run read the tree again:

* The builder had already split the free registers (906 of them) from the unit gates (``clkbuf_regs``), so a
  root buffer of their own (``clk_core_free_root``, ``flow/cts_pre.tcl``) changes little by itself.
* Its latency balancer (CTS-0033) puts chains of the root buffer type in front of short branches: 117
  ``clkbuf_16`` here, 20 in a row in front of the mapper's datapath gate. ``-delay_buffer_derate 0`` did not
  stop it.
* It added 1,066 dummy loads (``clkload*``, up to ``bufinv_16``) to balance leaves. ``-dont_use_dummy_load``
  removed them.
* Every buffer was a ``clkbuf_16``, even leaves with eight registers. ``-buf_list`` with ``clkbuf_4`` and
  ``clkbuf_8`` did not change the builder's choice.
* The ``clk_core`` port drove 1.9 mm of wire to the tree's root directly, 1.78 ns of transition at ss against
  the SDC's 1.0 ns (the clock skew script's first run). ``flow/cts_pre.tcl`` now puts a ``clkbuf_16`` at each
  clock port.

Power by group in the ``idle`` window, typical corner, placement parasitics, on this run's ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
   * - 906 free registers (3.6 uW each, clocked at 80 MHz)
     - 3.28
   * - Clock buffers of the trunk and free branch (``clkbuf_*``)
     - 4.40
   * - Latency-balancing chains (``delaybuf*``)
     - 1.64
   * - Everything else
     - 0.82
   * - Total (``scripts/idle_power.sh``: 10.14 of 55.33 mW)
     - 18.3%

Gated registers drew nothing in idle. ``flow/idle_clock_sizes.tcl`` now sizes the buffers that toggle in idle
(trunk above the unit gates and the free branch) by their load after the tree is built: ``clkbuf_4`` where a
buffer drives one or two pins within 150 um, ``clkbuf_8`` where it drives up to 16 within 600 um. On the same
database this sized 313 buffers down, and the idle total fell from 10.14 to about 7.98 mW (14.9% of the
workload's 53.5 mW, same activity). The flow applies it in ``flow/cts_post.tcl`` ahead of the branch padding.

Clock tree and repair
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Insertion delay at ss, clk_core
     - 9.81 to 10.45 ns (run 05: 7.76 to 8.36)
   * - Skew at ss / ff over registers and SRAM clk0
     - 0.640 / 0.312 ns, over the 0.6 ns limit at ss
   * - Pad buffers (``scripts/clock_branches.tcl``)
     - 405
   * - Setup repair (flow mode)
     - stalled at -3.46 ns on ``u_core_clear_sync/meta`` (see below), 130 s
   * - Hold repair
     - 1,167 buffers, 96 s (2,021 ``hold*`` in all, 1.05% of cell area)
   * - After the tree, func, ss
     - setup +0.020 ns, hold +0.055 ns
   * - After the tree, func, ff
     - setup +4.009 ns, hold -0.051 ns (TNS -1.17 ns)

The latest sinks are the mapper's datapath registers (10.45 ns). Their path holds 20 balancing buffers, for
the bank's words are two gates deep (``adapt_gate``, then one gate a word), the deepest branch of the tree.

Leaf pads of ``clkbuf_4`` (0.45 ns assumed) were tried in a scratch session on this database and made the
spread worse, 1.134 ns, since a ``clkbuf_4`` driving a full leaf takes over 1 ns. The flow keeps the
``clkbuf_8`` leaf pad.

Flow-mode setup stall
^^^^^^^^^^^^^^^^^^^^^

Repair stopped on crossing paths from ``test_mode`` into ``clk_conv``. Flow mode leaves ``test_mode`` free with
an input delay counted from ``clk_core``'s mean latency (7.77 ns on the run 05 tree), while the crossing bound
of 12.5 ns ignores clock latency, so the path reads 13.4 ns against 11.9. Sign-off's modes hold ``test_mode``
by case analysis, and the signal holds still through a test. The flow SDC now leaves ``test_mode`` to
``clk_conv`` out of the bound, in flow mode only.

Global route
------------

Global routing (met1 to met4, the run 05 adjustments, 30 congestion iterations) ended with overflow and stopped
the stage (GRT-0116) after 16 min 25 s:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow
   * - met1
     - 594,983
     - 352,203
     - 59.2%
     - 21
   * - met2
     - 672,950
     - 383,950
     - 57.1%
     - 51
   * - met3
     - 699,210
     - 351,029
     - 50.2%
     - 897
   * - met4
     - 472,127
     - 182,353
     - 38.6%
     - 304
   * - Total
     - 2,439,270
     - 1,269,535
     - 52.0%
     - 1,273

Wire length was 11.05 m over 112,396 nets. Of the 150 gcells left in the congestion report, 77 lie at
x 2,400 to 2,500 um, the array's east edge, and 48 in the gcell row at y 434.7 um over the tables' pin edges.
All 168 word gates had gone to x 2,300 to 2,500 um, with 300 of the pad buffers in front of them, so every
word clock entered its row from the east edge. Run 09 places each gate in its row.
