Clock tree built to one latency: trials and run 23
==================================================

Release 1.1's ``clk_core`` tree reached 8.1 to 8.6 ns at ss and its clock network took 24.99 mW of 82.84 mW at tt
(run 21). These trials rebuilt the tree on run 21's placement, and run 23 built it on the placement of release
1.2's RTL (one gate level, ``lane_read_gate``, 85f2c57).

Method
------

Each trial ran in one OpenROAD session on three threads: the placed database and its SDC, the PRE hook, one
``clock_tree_synthesis`` call, legalisation and the POST hook up to the timing repair, then the branch report of
``scripts/clock_branches.tcl``. On run 21's netlist the one-level gating was stood in for by moving the clock pin
of every gate that sat below another gate onto its parent's clock net, which is right for the tree and wrong
for the logic. The figures are on placement parasitics, at ss with the late derate and at ff with the early
derate. Clock-network power was estimated on placement parasitics at tt by ``scripts/clock_power_estimate.tcl``,
with run 21's workload activity on the registers and each gate's activity on its whole branch (idle: every
gate closed). It reads run 21's frozen layout at 25.73 mW against sign-off's 24.99 mW.

Cause
-----

Run 21's branch report before padding has the nested adaptation branch as the deepest subtree. The builder
balanced every gate against it by putting delay buffers on the trunk in front of the shorter gates, ten of them
(2.5 ns) in front of the mapper's gate, and the branch padding then brought every branch to the latest sink,
8.7 ns. Three more causes showed up on the trial trees:

- A gate left beside its enable logic drove the wire to its tree's root: the adaptation gate took 0.93 ns at ss.
- The adaptation engine's 2,173 registers and the 906 free registers each had one tree across half the die,
  six levels deep below their gate.
- SRAM clock pins hung on a register leaf slowed that leaf and its parent; T0 lay 400 to 500 um from the table
  gate's nearest leaf.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core at ss before balance (ns)
     - After balance (ns), skew ss / ff
     - Pads
   * - t0
     - Release 1.1's scripts, the builder's own balancing, no padding
     - 6.163 to 7.902
     - -
     - -
   * - t1
     - One gate level
     - 5.397 to 7.134
     - -
     - -
   * - t3
     - No delay buffers from the builder (``-no_insertion_delay``)
     - 3.578 to 6.940
     - -
     - -
   * - t4, t6
     - Gates at the centre of their registers; ``sdlclkp_4``
     - 3.529 to 6.066
     - -
     - -
   * - t10
     - Free registers by region, gates over 150 sinks cloned per region (400 sinks, 800 um)
     - 3.281 to 5.089
     - -
     - -
   * - t15
     - SRAM pins counted in the regions, leaves from ``clkbuf_8``, at most two pads in series
     - 3.430 to 4.999
     - 4.122 to 4.999, 0.876 / 0.307
     - 513
   * - t17
     - Trunk leaves and free roots sized by load; groups under 60 sinks not cut
     - 3.839 to 5.513
     - 4.415 to 5.513, 1.097 / 0.426
     - 2,016
   * - t19
     - Groups under 32 not cut, reference at the 99.5th percentile, balance to 0.35 ns
     - 3.721 to 5.047
     - 4.312 to 5.047, 0.735 / 0.274
     - 526
   * - t21
     - Free branches sized after the leaf splits
     - 3.845 to 5.047
     - 4.266 to 5.047, 0.781 / 0.292
     - 491

In t17 a free region of 56 registers spread over the die, behind a root sized down to ``clkbuf_8``, reached
5.51 ns and became the reference, so 2,016 pads went in. Cutting groups down to 32 sinks and taking the reference
at the 99.5th percentile took it back.

.. list-table:: Clock-network power estimate at tt (mW)
   :header-rows: 1

   * - Tree
     - Full load
     - Idle
   * - Run 21, frozen layout
     - 25.73
     - 5.66
   * - t15
     - 16.18
     - 6.74
   * - t19
     - 15.76
     - 6.26
   * - t21
     - 15.43
     - 5.91

Idle rose against run 21 because the 168 word gates of the bank now sit on the trunk (0.37 mW), the trunk has
more leaves in front of gates and region roots, and the free branches kept ``clkbuf_16`` nodes. With full load
about 9 mW lower, run 21's idle figures would put idle at about 16% of full load, over the specification's 15%,
so the free branches' buffers and the trunk leaves are now sized by their load, and the large groups of free
registers in the ingress get gates of their own in the RTL.

Run 23
------

Run 23 ran the flow's own tree stage (``do-4_1_cts``, 361 s on eight threads) on release 1.2's placement, with
the scripts of dd67a5c (each SRAM on a ``clkbuf_8`` leaf driver of its own on the nearest leaf's parent net),
then the project's global route and the stock detailed route. Trials t22 and t23 then ran the next two forms of
the SRAM leaf drivers on the same placement.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Run 21 (``4_clock_branches.rpt``)
     - Run 23 (``4_clock_branches_final.rpt``)
     - t23
   * - clk_core at ss
     - 7.994 to 8.728 ns
     - 4.419 to 5.136 ns
     - 4.354 to 5.089 ns
   * - Skew at ss / ff
     - 0.734 / 0.232 ns
     - 0.717 / 0.292 ns
     - 0.735 / 0.299 ns
   * - Pads in the tree stage
     - 1,015
     - 326
     - 697
   * - Hold buffers from the tree stage's repair
     - -
     - 183
     - not run

In run 23 the latest sinks are the capture registers next to the feedback memory (5.136 ns), on the branch
node that also drove that SRAM's leaf driver. In t22 the SRAM drivers moved one level up, with ``clkbuf_16``,
and where the level above was the gate itself (the table's regions of 16 and 32 registers) the gate then drove
them and its tree, and that region reached 6.21 ns. In t23 the drivers go one level up only below the branch
root: the SRAM pins read 4.64 to 4.77 ns, and the latest sinks are the adaptation gate's own region (5.09 ns),
over the 4.85 ns aim. The earliest are its region 7 (40 registers, 4.354 ns), a table region and the
observation FIFO's core-side word gate, each at its two pads.

Global route of run 23 (``5_1_grt.log``): 0 overflow on every layer, 6.75 m of wire (run 21: 6.74 m), four hold
buffers from its repair. On the global-route estimate the tree reads 2.688 to 3.734 ns at ss
(``scripts/report_clocked.tcl``), far under the placement estimate's 4.4 to 5.1 ns; record 21 found the same
estimate reading clock nets wrongly, so the tree is judged on placement parasitics and on extraction.

Clock-gate enables on run 23's tree database (``scripts/gate_enable_slack.tcl``, placement parasitics, both
corners loaded): 253 gates and clones, worst enable setup slack +1.803 ns (a shaper window gate), worst hold
+0.766 ns (the predistorter's tap-line gate). A gate's clock pin arrives about 1.5 ns before its registers'
clocks, which these slacks already include.

Run 23 routed
-------------

The stock detailed route of run 23's base layout ended with no violation. On the kit's own extraction of that
layout (``6_2_extract_slow.spef`` and ``_fast.spef``, the branch report of ``scripts/clock_branches.tcl``
without padding), the tree reads:

.. list-table::
   :header-rows: 1

   * - Figure (kit's extraction, base layout)
     - Run 21 (sign-off, frozen layout)
     - Run 23
   * - clk_core at ss
     - 8.12 to 8.57 ns
     - 4.003 to 4.685 ns
   * - Skew at ss / ff
     - 0.453 / 0.205 ns (after 874 lifts)
     - 0.683 / 0.238 ns (no lift)
   * - SRAM clock pins at ss
     - -
     - 4.129 to 4.594 ns
   * - clk_conv at ss
     - -
     - 2.129 to 2.478 ns

Extraction reads the whole tree about 0.4 ns faster than the placement estimate, and the spread stays. The
earliest branch is one region of the adaptation gate (``u_gate_region_9``, 159 registers, 4.003 to 4.050 ns),
and the latest is the adaptation gate's own region (4.685 ns). The post-route round (``make repair``, with
``flow/clock_balance_routed.tcl`` of cdc6bcf: at most 20 lifts, the shortest leaves first) lifted 16 leaves of
that one region and four others by 0.201 ns on average, and left 178 short leaves over its limit: clk_core
4.118 to 4.685 ns, 0.567 ns at ss on its estimate of the lifted nets. A lift at the region's gate would have
done the first 16 lifts' work with one buffer.

Run 24
------

Run 24 is release 1.2's RTL as frozen (0d1b023: one gate level, the lane read's gate, gates on the free
registers) with the tree scripts of 4f00dce, at six threads. At the tree stage (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Free clk_core registers (regions)
     - 906 (16)
     - 160 (6)
   * - Gates and region clones
     - 214 and 39
     - 219 and 43
   * - clk_core at ss before balance
     - 3.671 to 5.136 ns
     - 3.954 to 5.118 ns
   * - clk_core at ss after the tree stage
     - 4.419 to 5.136 ns
     - 4.603 to 5.105 ns
   * - Skew at ss / ff
     - 0.717 / 0.292 ns
     - 0.502 / 0.216 ns
   * - Pads in the tree stage (first and second balance)
     - 320 and 6
     - 1,008 and 46
   * - Hold buffers from the tree stage's repair
     - 183
     - 150
   * - Clock-network power estimate, full load / idle
     - -
     - 16.98 / 4.58 mW

Its global route has no overflow on any layer (6.73 m of wire). The power estimate counts the five new gates'
branches at the full clock rate, since release 1.1's workload activity has no such gates, so 16.98 mW is an
upper bound at full load; idle (every gate closed) falls from run 21's 5.66 mW to 4.58 mW. Detailed routing of
run 24 was started at the end of this record and is not part of it.

Run 23 signed off as a trial
----------------------------

``make signoff-run`` on run 23's frozen layout (the round above; RTL of 85f2c57, so before the gates on the free
registers; the lock compared) gave SIGNOFF FAIL with 27 checks passing. Three failed:

- antenna: one net, ``u_dpd/u_t3/net18529`` on met3 at T3's ``addr0[4]`` (ratio 13,690 against 13,232.6).
- goals: the two power goals pass, so their rows in the list of open items fail as rows under which nothing
  fails.
- record: ``power_mw`` and ``cell_area_um2`` differ from release 1.1's record, as a new release must.

Among the passing checks are equiv (6 of 6) and structure with the cloned gates, crossings, gatesim (24 of 24),
rtl (7 of 7), lvs, drc, slack (45 of 45), electrical, clocks (16 of 16) and ir.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.1 (run 21)
     - Run 23 (trial)
     - Release 1.2 target
   * - ``power_mw`` at tt, full load
     - 82.84 mW
     - 71.58 mW
     - at most 74.0
   * - ``clock_power_mw``
     - 24.99 mW
     - 14.84 mW
     - at most 16.0
   * - Setup at ss / hold at ff
     - +0.227 / +0.005 ns
     - +0.372 / +0.014 ns
     - at least 0
   * - Sign-off's clock skew / mean clk_core latency at ss
     - 0.431 / 7.88 ns
     - 0.544 / 4.16 ns
     - -
   * - Worst clock transition at the registers (tt)
     - 131.89 ps
     - 128.28 ps
     - at most 150
   * - Cell area
     - 0.990 mm2
     - 0.940 mm2
     - -
   * - IR drop
     - 5.49 mV
     - 4.43 mV
     - 2% of 1.8 V

The project's checks on the same layout (``make signoff-run``), on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (run 21)
     - Run 23 (trial)
   * - clk_core insertion delay at ss (every register and SRAM clock pin)
     - 8.12 to 8.57 ns
     - 4.109 to 4.689 ns: within 5.0
   * - clk_core skew at ss / tt / ff
     - 0.453 / 0.298 / 0.205 ns
     - 0.580 / 0.347 / 0.232 ns: within 0.6, over the 0.45 aim at ss
   * - clk_conv insertion delay at ss
     - -
     - 2.130 to 2.480 ns
   * - Standard-cell idle power against full load (tt)
     - 13.18% (8.651 mW idle, 65.63 mW full)
     - 18.02% (9.545 mW idle, about 53.0 mW full): over 15%
   * - Hold-buffer area
     - 2.03%
     - 0.11%
   * - Scan flush, four-state reset
     - pass
     - pass (9 chains, 1,922 shift cycles)

Idle fails as the review (item C3) and the trial estimates foresaw: full load fell by 12.7 mW of standard-cell
power while idle rose by 0.9 mW, since the bank's word gates and the trunk to 39 clones and 16 free regions run
in idle. Run 23's RTL predates the gates on the free registers (0d1b023), which take 746 registers and most of
the free branches' buffers out of idle; run 24 carries them, and its idle figure is not measured yet.

Post-route balance by subtree (trials b1 to b3)
-----------------------------------------------

The post-route round was run up to its balance, without its repairs and routing, on run 23's base layout and
the flow's extraction of it (``make repair``'s first part, in a flow variant of its own, three threads). Each
trial starts from the same 0.683 ns at ss. The round of run 23 lifted leaf by leaf (above).

.. list-table::
   :header-rows: 1

   * - Trial
     - Form
     - Resizes
     - Buffers
     - clk_core at ss
     - Skew at ss
   * - run 23's round
     - a buffer on each short leaf, at most 20, aim 0.45 ns
     - 0
     - 20
     - 4.118 to 4.685 ns
     - 0.567 ns
   * - b1
     - a buffer on the highest net of the short leaf's branch below which every sink stays 0.03 ns under
       the latest, at most 20, aim 0.45 ns
     - 0
     - 20
     - 4.166 to 4.685 ns
     - 0.520 ns
   * - b2
     - b1 after resizing the clkbuf_8 over the latest sinks to clkbuf_16 where that moves the latest down
     - 2
     - 12
     - 4.147 to 4.594 ns
     - 0.447 ns
   * - b3
     - b2 aiming at 0.40 ns
     - 2
     - 20
     - 4.167 to 4.594 ns
     - 0.428 ns

In b1 the first buffer went on the output of the adaptation gate's region 9 and lifted its 159 registers by
0.19 ns, the work of the 16 leaf lifts of run 23's round. The latest sinks (4.685 ns) were 11 registers of the
adaptation gate's region 11 behind a clkbuf_8 leaf (``clkbuf_4_0__f``) that its region's tree reached
through three clkbuf_16 levels, 0.087 ns after any other branch; as a clkbuf_16 it took them to 4.598 ns, and
a second resize in free region 12 to 4.594 ns. The lifts of b2 and b3 went on gate outputs and the first
buffers below them (the mapper's store gate, 208 registers; the predistorter's index gate, 192; the MAC,
table and port gates' regions; FIFO words). b3's form is the round of release 1.2 (``flow/clock_balance_routed.tcl``).
These figures read the lifted nets on placement estimates; the round's own detailed route and the sign-off
extraction decide the final skew.
