Tree-stage margins for the kit-update ECO
=========================================

In release 1.2 (run 25) the kit-update ECO took clk_core's latest sink at ss from 4.844 to 4.998 ns, 2 ps
inside the 5.0 ns limit, and the clock transition at the registers at tt from 135.93 to 147.38 ps, against a
limit of 150 ps. Release 1.3 aims at 4.95 ns and 145 ps on the ECO database, so the frozen layout has to read
about 4.78 ns and 132 ps on sign-off's extraction, and the margin has to come from the tree stage rather than
from the post-route round. Run 26 is a set of tree-stage trials on run 25's placement with the scripts of
fa8b8a3.

Calibration
-----------

We read every clk_core register and SRAM clock pin, with its leaf net and the arrival at each buffer above it,
on run 25's tree database (``4_cts.odb``, placement parasitics, ss) and on its frozen layout with sign-off's
SPEF (ss and tt), and joined them by pin. The kit's extraction of the base layout (before the post-route round)
and the ECO database with its sign-off SPEF were read the same way. The reading was a short OpenROAD script in
the build folder and is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Figure, clk_core
     - Tree stage (placement parasitics)
     - Frozen layout (sign-off's extraction)
   * - Arrival at ss
     - 4.621 to 5.105 ns
     - 4.354 to 4.844 ns (4.228 to 4.864 ns on the base layout, before the round's 20 lifts)
   * - Skew at ss
     - 0.483 ns
     - 0.490 ns (0.636 ns on the base layout)
   * - Latest sink
     - ``u_ingress/u_register_file/coef[252]``, 5.105 ns (4.753 ns on extraction)
     - ``u_adapt/bank/term[17].complex.imag_value[0]``, 4.844 ns (4.942 ns at the tree stage)
   * - Worst register clock slew
     - 0.170 ns at ss, at the 0.17 ns limit
     - 0.215 ns at ss and 135.93 ps at tt, ``u_adapt/bank/term[35].real_value[1]`` (0.167 ns at the tree stage)

Extraction reads every branch earlier than the placement estimate, but not by the same amount. Per register, the
mean offset is -0.144 ns in the bank's words, -0.168 ns in the mapper, -0.24 ns in the IFFT and the rest of the
adaptation engine, -0.27 ns in the ingress and -0.34 ns in the predistorter. Stage by stage, each of the five
``clkbuf_16`` trunk stages reads 0.02 to 0.09 ns faster on extraction, while the ``clkbuf_2`` pads, the
``sdlclkp_2`` word gates and the three ``clkbuf_16`` levels of a word's own tree read within 0.01 ns of the
estimate. The estimate takes every clock wire at met3's capacitance while the router puts clock nets on met3
and met4, which is the likely reason that it overstates the long nets of the trunk and the large regions. A
branch whose delay lies in pads and short nets therefore loses little on extraction.

The latest sinks on extraction were all padded bank words (113 registers over 4.78 ns, none from another unit):

.. list-table::
   :header-rows: 1

   * - Word, leaf
     - Registers, span
     - Tree stage (ns)
     - Extraction, ss (ns)
   * - ``term[17].complex.imag``, ``clknet_2_0__leaf``
     - 11, 267 um
     - 4.942
     - 4.844
   * - ``term[11].real``, ``clknet_2_1__leaf``
     - 8, 409 um
     - 4.942
     - 4.837
   * - ``term[33].real``, a leaf behind a leaf pad
     - 5, 171 um
     - 4.859
     - 4.837

Each of them has two ``clkbuf_2`` pads in front of its gate (the enable slack kept them off its output) and a
word tree of three ``clkbuf_16`` levels, and ``term[33].real`` a leaf pad as well. The balance padded them up to
the clock's reference (the 99.5th percentile, about 5.07 ns, inside the ingress register file's region), and
extraction then took 0.35 ns off the branches that set that reference but only 0.02 to 0.10 ns off the padded
words.

The worst clock transitions are on bank word leaves of 7 to 9 registers spread along a word's row:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Driver, registers, span
     - Slew at ss, tree stage
     - Slew at tt, extraction
   * - ``term[35].real``, ``clknet_2_0__leaf``
     - ``clkbuf_16``, 9, 458 um
     - 0.167 ns
     - 135.9 ps
   * - ``term[61].complex.imag``, ``clknet_2_1__leaf``
     - ``clkbuf_16``, 8, 457 um
     - 0.166 ns
     - 130.5 ps
   * - ``term[34].real``, ``clknet_2_1__leaf``
     - ``clkbuf_8``, 7, 251 um
     - 0.168 ns
     - 128.6 ps
   * - ``term[89].real``, ``clknet_2_0__leaf``
     - ``clkbuf_16``, 8, 470 um
     - 0.170 ns
     - 127.9 ps

Over every leaf at 0.14 ns or more, extraction at tt read the slowest register at 0.65 times its slew at ss on
placement on average and at 0.81 times at most, the most on these wire-dominated leaves. One leaf was read worse:
``u_dpd/table_clk_region_2`` beside T2 (5 registers, 171 um) at 0.129 ns and then 120.2 ps (0.93 times),
presumably because its routed net is longer than its estimate beside the macro.

The ECO added 0.11 to 0.20 ns per register at ss (the ECO database on its sign-off SPEF against the frozen
one), 0.154 ns on the padded word that was latest but 0.18 to 0.20 ns on the long nets of the ingress register
file, the IFFT and the predistorter.

Change
------

- ``scripts/clock_branches.tcl`` takes a latest-sink aim for branches whose gate name matches a pattern. Such a
  branch is padded between the aim and the aim less the target skew, and a branch beyond its aim is left as it
  is. ``flow/cts_post.tcl`` sets the pattern to the bank's word gates and the aim to 4.80 ns at ss, so their
  floor is 4.45 ns. The other branches keep the clock's reference, so their floor and the skew on their side
  stay as they were.
- The leaf slew limit in ``flow/cts_post.tcl`` goes from 0.17 to 0.16 ns at ss, which keeps a leaf under 130 ps
  at tt at run 25's worst ratio (0.81).

Both follow the paths above and depend on no placement: the words are found by name, and the aim is an
absolute figure that applies only where the clock's reference lies above it.

Trials
------

Each trial ran the flow's tree stage (``do-4_1_cts``) on run 25's placement (``3_place.odb`` and
``3_place.sdc`` of 69f1aa2, from the release run's build) on four threads, where run 25 ran twelve. It took
5.5 to 6 minutes. The figures were read by ``scripts/report_clocked.tcl`` in func mode and by
``scripts/clock_power_estimate.tcl`` with run 25's workload activity, both on placement parasitics, so every
figure below is an estimate. Run 25's own tree database was read the same way.

- t1: one latest-sink aim of 4.80 ns for every branch, with the floor still 0.35 ns under the clock's reference
  (5.075 ns). That left a window of 0.075 ns under the aim, too narrow for a 0.2 to 0.3 ns pad, so 237 branches
  stayed under the floor and the tree read 4.354 to 5.118 ns (0.764 ns). Rejected.
- t2: the aim for the bank's word branches only, with the floor under the aim, and the 0.16 ns leaf limit. This
  is fa8b8a3.
- t3: fa8b8a3 again. Its branch reports are identical to t2's, so the commit repeats at four threads.
- t4: t2 with the pads of every other branch held 0.10 ns under the clock's reference, since padded branches
  outside the bank also read closer to the estimate (at most 0.16 to 0.19 ns under it among run 25's latest
  sinks, against 0.31 to 0.32 ns for unpadded ones). It added 448 and 18 pads. The latest sink stayed the
  ingress register file's region, which no pad reaches (forecast 4.765 ns), and the branches that the guard left
  under their floor took the earliest forecast to 4.057 ns (skew 0.708 ns). Rejected and not committed.

The forecast applies each register's own offset from run 25 (kit's extraction of the base layout less the tree
stage, and for the ECO the ECO's sign-off SPEF less the frozen one) to the trial's placement arrival, and each
register's ratio of tt slew on extraction to ss slew on placement to its slew. It assumes that a register's
offset does not change when its branch gains or loses a pad, which the stage figures above support but which
no layout of this tree has confirmed.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics unless named)
     - Run 25's tree stage
     - t2 (fa8b8a3)
   * - clk_core at ss
     - 4.621 to 5.105 ns
     - 4.354 to 5.105 ns
   * - Skew at ss / ff
     - 0.483 / 0.209 ns
     - 0.751 / 0.266 ns (bank words held under their aim)
   * - Bank word registers at ss
     - 4.622 to 4.967 ns
     - 4.354 to 4.961 ns, padded words at most 4.760 ns
   * - Leaf drivers sized up, leaves split
     - 811, 90
     - 990, 125
   * - Leaves over 0.16 ns; worst register clock slew at ss
     - 210 of 1,547; 0.170 ns
     - 1 of 1,582; 0.161 ns
   * - Pads, first and second balance
     - 1,008 and 46
     - 628 and 42
   * - Hold buffers from the tree stage's repair
     - 150
     - 212
   * - Setup WNS at ss / hold WNS at ff
     - +0.356 / -0.005 ns
     - +0.294 / +0.012 ns
   * - Clock-network power estimate at tt, full load / idle
     - 14.47 / 4.58 mW
     - 14.34 / 4.23 mW
   * - Forecast, frozen layout before the round: clk_core at ss
     - 4.228 to 4.864 ns (skew 0.636), as measured
     - 4.188 to 4.752 ns (skew 0.564)
   * - Forecast, ECO before the round: clk_core at ss
     - 4.369 to 5.017 ns (skew 0.648)
     - 4.326 to 4.939 ns (skew 0.613)
   * - Forecast, worst register clock transition at tt, frozen
     - 135.9 ps, as measured
     - 120.3 ps (about 130 ps after the ECO at run 25's 8.4%)

In t2 the padded words sit at most 4.760 ns at the tree stage and are forecast at 4.63 ns on extraction. The
latest sinks are now the ingress register file's region and the IFFT datapath (forecast 4.752 and 4.743 ns),
which the ECO is forecast to take to 4.934 and 4.939 ns, because its added capacitance costs their long nets
more than it cost the padded word. That meets 4.95 ns by about 0.01 ns only. The earliest registers are the
words whose own spread (up to 0.23 ns) left no room for a pad under the aim, such as ``term[56].complex.imag``
(4.354 ns, forecast 4.19 ns). The post-route round can lift such a word with one buffer at its gate's output,
as it took run 25's skew from 0.636 to 0.490 ns.

Not checked
-----------

- No trial was routed, extracted or signed off. Every tree figure is on placement parasitics, and every figure
  on extraction or after the ECO is a forecast from run 25's per-register offsets, whose spread (0.02 to 0.55
  ns at ss) is the main uncertainty. The routed skew, the post-route round's lifts and resizes, the hold repair
  after routing and the ECO must be read on the next full run.
- Run 25 ran twelve threads and these trials four, so their placement-parasitic figures are not comparable to
  the last digit.
- The trials used release 1.2's placement. A placement with the spare-cell islands moves the trunk and the
  regions, and the offsets with them.
- The idle power against full load was not measured; the clock-network estimate fell in both states.
- Skew at tt and ff was not forecast. At the tree stage the fast corner reads 0.266 ns against run 25's
  0.209 ns, because the bank words sit lower.
- The leaf beside T2 that extraction read at 0.93 times its estimate is not covered by the limit's derivation.
