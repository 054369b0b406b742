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

Run 28's tree stage
-------------------

Run 28 is the full run of 95492ec (six threads), the first with the fixed spare-cell islands (187 islands placed
before global placement) and with the aims above. Its tree stage read clk_core at 4.372 to 5.200 ns at ss
(skew 0.828 ns) on placement parasitics, about 0.1 ns later than run 25's tree stage:

::

   clk_core: 14739 sinks, slow 4.372 to 5.200 ns (skew 0.828), fast 1.529 to 1.854 ns (skew 0.325)
   u_adapt/adapt_gate/u_gate                              158   5.122   5.173   5.200
   u_ingress/u_register_file/u_register_gate/u_gate       211   4.834   5.006   5.124
   u_shaper/u_datapath_gate/u_gate_region_1               203   4.977   5.047   5.082
   u_dpd/u_mac_gate/u_gate                                366   4.880   4.999   5.050

We read the clock path of each branch's latest register on run 28's tree database (``4_cts.odb`` with its SDC,
placement parasitics, ss) and on run 25's, with the arrival, slew and net load at every stage. The arrivals below
are at the output of each stage.

.. list-table::
   :header-rows: 1

   * - Branch, run
     - Gate clock pin
     - Gate output
     - Pads, branch root
     - Level
     - Leaf, register
   * - Adaptation gate, 28
     - 3.249 (behind a trunk leaf)
     - 3.706
     - root 4.399 (0.40 pF, 1,310 um)
     - 4.880
     - 5.200
   * - Adaptation gate, 25
     - 3.097 (one pad, on a trunk level)
     - 3.504
     - root 4.198 (0.40 pF, 1,306 um)
     - 4.670
     - 4.996
   * - Ingress register file, 28
     - 3.221
     - 3.574
     - pad 3.872, root 4.278, leaf pad 4.557
     - 4.833
     - 5.124
   * - Shaper datapath region 1, 28
     - 3.217
     - 3.567
     - pad 3.851, root 4.182
     - 4.659
     - 5.082
   * - MAC, 28
     - 3.169
     - 3.506
     - pad 3.782, root 4.190
     - 4.666
     - 5.050

In run 28 the trunk and the gates are alike in every branch, 3.17 to 3.25 ns at the gate and 0.33 to 0.46 ns
through it. The adaptation gate's branch root is the exception: its clkbuf_16 drove 0.40 pF and took 0.69 ns with a 0.6 ns
edge, where the other roots took 0.31 to 0.41 ns. Two of its ten loads were the leaf driver of the feedback
capture memory (CY) and a split copy of it for the memory's ``clk1``. Port 1 is disabled, but its ``clk1`` pin lies
at the macro's far corner, about 1,050 um from ``clk0``. On one leaf the pair was over the slew limit, and the
slew repair's split put the copy beside ``clk1`` and its input on the branch root. Run 25 had the same wire, but
there the builder hung the adaptation gate directly on a trunk level, 0.4 ns earlier than a trunk leaf, so the
branch was 4.785 ns before padding and hid behind the ingress region. On run 28's placement the builder put the
gate behind a trunk leaf like the others. The branch then held 158 registers, more than the last half percent,
so it set the clock's reference (inside that branch, 5.12 to 5.20 ns), and the balance padded the ingress,
shaper, MAC, line and table branches up to 5.04 to 5.12 ns. Moving the copy's input onto a buffer of its own on run 28's database read the
branch at 4.800 to 4.881 ns.

Change
~~~~~~

- ``flow/cts_post.tcl`` gives every SRAM's ``clk1`` a clkbuf_16 leaf driver beside the pin, fed by a clkbuf_16
  beside the gate, and the ``clk0`` leaf drives ``clk0`` alone. The wire then loads neither the branch root nor a
  leaf, and ``clk1``'s path still starts at the gate, since the insertion-delay limit counts it. A buffer point
  beside a macro is now taken on the nearest edge whose point lies inside the core, because the ``clk1`` pins sit
  on the core edge (the first attempt failed legalisation beside F).
- ``scripts/clock_branches.tcl`` never takes the reference above an aim, 5.00 ns for every branch in
  ``flow/cts_post.tcl`` (4.80 ns stays for the bank's words). Extraction read run 25's unpadded branches 0.25 to
  0.35 ns under the estimate and the ECO added up to 0.20 ns, so 5.00 ns keeps the ECO's latest sink at about
  4.95 ns. A branch that is over the aim before padding is named in the log, since no pad can bring it down.
- ``flow/cts_pre.tcl`` cuts regions at 200 sinks in place of 400, after the first two trials (below).

Trials
~~~~~~

Both trials ran the flow's tree stage (``do-cts``) at commit c2afbb9 on four threads: t5 on run 28's
placement, t6 on run 25's. Each took 5.5 to 6.5 minutes. The figures come from the branch reports, from
``scripts/report_clocked.tcl`` in func mode and from ``scripts/clock_power_estimate.tcl`` with run 25's workload
activity, all on placement parasitics. The forecasts use run 25's per-register offsets as above.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics unless named)
     - Run 28's tree stage
     - t5 (run 28's placement)
     - t6 (run 25's placement)
   * - clk_core at ss, skew
     - 4.372 to 5.200 ns, 0.828 ns
     - 4.365 to 4.966 ns, 0.602 ns
     - 4.354 to 5.118 ns, 0.764 ns
   * - Latest branches
     - adaptation gate 5.200, ingress register file 5.124, shaper region 1 5.082
     - MAC region 4 4.966, shaper 4.960, adaptation gate 4.915
     - ingress register file region 1 5.118, MAC 5.039, both unpadded
   * - Before the first balance
     - 3.727 to 5.200 ns
     - 3.727 to 4.960 ns
     - 3.953 to 5.118 ns
   * - Pads, first and second balance
     - 504 and 127
     - 295 and 24
     - 489 and 27
   * - Leaf nets over 0.16 ns at ss
     - 3, all ``clk1`` (0.200 to 0.203 ns)
     - 5, all ``clk1`` (0.197 to 0.200 ns); registers and ``clk0`` at most 0.160 ns
     - 5, all ``clk1`` (0.197 to 0.200 ns)
   * - ``clk1`` arrivals at ss
     - 4.571 to 4.990 ns
     - 4.316 to 4.913 ns
     - 4.495 to 4.808 ns
   * - Hold buffers from the tree stage's repair (in the database)
     - 405 (471 inserted)
     - 117
     - 172
   * - Setup WNS at ss / hold WNS at ff
     - +0.094 / -0.044 ns
     - +0.281 / +0.001 ns
     - +0.163 / -0.037 ns
   * - Clock-network power estimate at tt, full load / idle
     - 14.51 / 4.19 mW
     - 14.11 / 4.10 mW
     - 14.26 / 4.22 mW
   * - Forecast, frozen layout before the round: clk_core at ss
     - 4.193 to 4.851 ns
     - 4.021 to 4.681 ns
     - 4.057 to 4.765 ns
   * - Forecast, ECO before the round: clk_core at ss
     - 4.325 to 4.975 ns
     - 4.164 to 4.822 ns
     - 4.208 to 4.947 ns

On run 28's placement the change took the latest sink down by 0.234 ns and the skew by 0.226 ns, with half the
pads and a quarter of the hold buffers, and every branch is under the 5.00 ns aim. On run 25's placement it
changed little against t2 (4.354 to 5.105 ns): the padded branches stayed under 5.00 ns, but two unpadded
branches are over the aim, the ingress register file's region that record 26 found there and the MAC. Their paths have the same shape: a
clkbuf_16 level drives 12 to 16 leaf drivers over 250 to 480 um (0.16 to 0.26 pF, 0.46 to 0.53 ns), and the
clkbuf_8 leaves take another 0.38 to 0.45 ns from its slow edge.

Three controls for such branches were tried. Two were read on the trial databases and not adopted:

- Sizing every buffer between a late leaf and its gate up, and the gate to sdlclkp_4, three rounds on run 28's
  padded tree database: the adaptation branch went from 5.200 to only 5.183 ns, since its root and level were already
  clkbuf_16 and the gate an sdlclkp_4, and the table region 2 went from 5.049 to 5.124 ns.
- Splitting the slowest multi-load stage of each late leaf's path, as a leaf is split for slew, on t6's tree
  database: one round took the ingress region from 5.118 to 5.022 ns but the MAC from 5.039 to 5.076 ns, because
  each copy adds its input and wire to the root's net, and three rounds took the MAC to 5.298 ns.

The third cuts the regions at 200 sinks in place of 400, since the late branches were the regions of 203 to
366 sinks, and the builder's tree over such a region had the wide level above. It is 3a9b64b, tried as t7 on
run 28's placement and t8 on run 25's, again on four threads (5 to 5.5 minutes). The MAC gate became two
regions of 183 sinks, the ingress register file four of 105 or 106, and the shaper datapath and the mapper's
store gate two each (47 and 48 clones in place of 41 and 43).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics unless named)
     - t7 (run 28's placement)
     - t8 (run 25's placement)
   * - clk_core at ss, skew
     - 4.357 to 4.961 ns, 0.604 ns
     - 4.354 to 5.079 ns, 0.725 ns
   * - Latest branches
     - adaptation gate 4.961, lane read region 4 4.827, ``term[69].complex.imag`` 4.822
     - adaptation gate 5.079 (unpadded), ``term[79].real`` 4.907, port region 1 4.905
   * - MAC and ingress register file region 1
     - 4.671 and 4.507 ns
     - 4.807 and 4.795 ns (t6: 5.039 and 5.118 ns)
   * - Pads, first and second balance
     - 375 and 17
     - 504 and 19
   * - Leaf nets over 0.16 ns at ss
     - 5, all ``clk1``; registers and ``clk0`` at most 0.160 ns
     - 5, all ``clk1``; one register leaf at 0.161 ns
   * - Hold buffers (in the database, of 155 inserted)
     - 141
     - 153
   * - Setup WNS at ss / hold WNS at ff
     - +0.281 / +0.048 ns
     - +0.285 / -0.045 ns
   * - Clock-network power estimate at tt, full load / idle
     - 14.08 / 4.21 mW
     - 14.17 / 4.24 mW
   * - Forecast, ECO before the round: clk_core at ss
     - 4.138 to 4.833 ns
     - 4.208 to 4.846 ns

The two regions that no pad reached on run 25's placement came down by 0.23 and 0.32 ns, and the latest sink
fell from 5.118 to 5.079 ns there, with the skew from 0.764 to 0.725 ns. On run 28's placement the figures are
those of t5 within 0.005 ns. The latest branch is now the adaptation gate's in both, which sets the reference on
its own with 158 sinks. On run 25's placement the builder put that gate behind a clkbuf_4 trunk leaf on a trunk
net of 8 loads over 1,331 um (0.41 pF, 0.61 ns edge), so its clock pin is at 3.426 ns against 3.249 ns in t5, and
the branch stays 0.079 ns over the aim. The change is kept. Idle rose by 0.02 to 0.11 mW with the extra clones.

Not checked, run 28's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An unpadded branch over 5.00 ns is only named in the log. On run 25's placement the adaptation gate's branch
  remains at 5.079 ns (t8), set by the trunk's position of its gate rather than by its own tree, so the aim is
  not yet held on every placement. No trial changed the trunk.
- The skew at the tree stage is 0.602 ns on t5 and 0.604 ns on t7, above the 0.35 ns target: the early side (the ingress read
  engine's region 3 at 4.365 ns, the bank's words from 4.452 ns) is left to the post-route round's lifts.
- The five ``clk1`` pins at 0.197 to 0.200 ns are over the leaf limit, which the leaf repair cannot split (one
  pin). The project's skew and slew check leaves ``clk1`` out of the slew reading, and the SDC's 1.0 ns limit
  holds. Three of them were already at 0.200 to 0.203 ns in run 28.
- The forecasts apply run 25's per-register offsets to another placement and to a tree whose adaptation branch has
  a new root load. Nothing here was routed or extracted.
