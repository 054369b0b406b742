Leaf transition at the tree, a repair after the antenna round, and a clean checkout that stopped
==================================================================================================

Run 12 is ``make signoff NUM_CORES=14`` on a clean clone of 3f95d50, with the two leaf-split corrections of
6a31574 and 84ead08 pulled in before its clock-tree stage started. It is the first full run with the synthesis
hook (``flow/synth_canonicalize.tcl``) and the first with the two flow changes below. It stopped in the
global-route stage, 2 h 5 min in, with ``[ERROR EST-0104] inconsistent parasitics state`` at the first repair
after the antenna round, and reached no GDS and no sign-off verdict.

What run 11 showed
------------------

Run 11's base layout missed setup by 0.827 ns and the slew limit on 696 pins at ss on sign-off's extracted
nets, where its global-route stage had read setup WNS 0 before the antenna round. Read on that layout:

- The antenna round after the last repair found 3,256 violations, re-routed 1,416 nets with jumpers and put
  13,535 diodes on others, up to 30 on one net.
- The worst slew nets are accumulator-bank nets whose routes run far around the bank. The global route of
  ``u_adapt/bank/_15868_`` goes up to the top edge of the core and back, about 1.1 mm, between pins 430 um
  apart; ``u_adapt/bank/term[44].real_value[2]`` carries 0.22 pF of extracted wire, and its driver (an
  ``sdfxtp_2``) gives 1.81 ns of transition at ss.
- Clock leaves: a table of the 1,455 leaves on run 11's final placement, with the worst sink transition at ss
  on placement parasitics and on sign-off's SPEF, shows extracted about 1.25 times the placement figure. 28
  leaves are over 0.235 ns at ss on the SPEF (150 ps at tt); every one of them reads over 0.17 ns on
  placement parasitics, which 171 leaves do in all. The longest leaves serve the table SRAMs' clock pins
  (about 1 mm, 0.6 ns) and the bank's word rows.

Changes
-------

- ``flow/clock_leaf_slew.tcl``, sourced in ``flow/cts_post.tcl`` before branch padding with a limit of 0.17 ns
  at ss on placement parasitics, and by the repair round's clock step at 0.21 ns on extracted nets: a leaf
  over the limit gets its driver one size up, and a clkbuf_16 leaf is split in two along its longer side. Two
  trials on run 11's tree corrected where the split copy goes: the centre of an SRAM's clock pins lies over
  the macro, where legalisation found no site (DPL-0036), and the first correction put such copies on the
  core edge, from where legalisation moved them up to 400 um. A copy now moves to the nearest macro edge
  inside the core, 10 um out; the trial then split 110 leaves and sized up 77, and after legalisation 7
  leaves read over the limit: five split leaves that serve the table and FFT SRAMs' clock pins (up to
  0.27 ns) and two free-branch leaves (up to 0.18 ns).
- ``flow/global_route_post.tcl`` repairs slew, capacitance and timing once more after the antenna round, with
  incremental global routes, and gives the repaired nets a second antenna round of two iterations.

Run 12's placement
------------------

The netlist differs from run 10's only in the tone mapper's state and store encoding (the synthesis hook),
yet global placement took another course: 13 routability iterations instead of 9, global placement ended at
iteration 2,824 instead of 1,353, and the placed wirelength grew by a quarter.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10's placement (used by runs 11 and 13)
     - Run 12
   * - Legalized HPWL after placement
     - 6.83 m
     - 8.45 m
   * - Global-route wirelength
     - 9.31 m (run 11)
     - 12.60 m
   * - Global-route overflow, total
     - 75 (run 11)
     - 1,406 (met1 509, met2 414, met3 274, met4 209)
   * - Slew and capacitance violations found by the first repair after global route
     - 705 and 51 (run 11)
     - 1,499 and 76
   * - Setup repair after global route
     - met in 28 min (run 11)
     - -0.149 ns left on one endpoint after 56 min
   * - Antenna violations at the first round
     - 3,256 (run 11)
     - 4,476

The cause of the longer routability loop was not found. The global placer's routability mode inflates cells
where its congestion estimate is high and reverts to the best snapshot; a small change in the netlist moved
that search (a reading, not traced), and nothing in the run's settings holds it. Run 12's placement is not
used further.

Clock tree in run 12
--------------------

The leaf step sized up 93 drivers and split 179 leaves (7 left over 0.17 ns), and the tree then had 2,706 hold
buffers after it (run 11: 2,030). After padding, clk_core's skew read 0.792 ns at ss on placement parasitics
(run 11: 0.604 on run 10's placement). The early sinks were free-branch leaves, the table branch and split
copies in the multiply-accumulate branch (10.18 to 10.37 ns), the late ones adaptation-register and bank
leaves (10.9 to 11.0 ns).

A trial on run 12's tree padded short leaves in up to eight rounds instead of one: 293 and then 33 more leaves
were padded, but the latest sink moved from 10.996 to 11.321 ns and the skew stayed at 0.778 ns. The change
was not kept.

The stop
--------

Both run 12 and run 13 (the same stages on run 10's placement, see the run 13 record) stopped at the same
line::

    [INFO GRT-0015] Inserted 130 diodes.
    Perform buffer insertion and gate resizing...
    repair_design -verbose -cap_margin 12 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 41 EST-0104

The resizer refuses to start while the estimator holds nets marked stale, and the antenna round's diodes and
jumpers left such marks that an estimate from global routes alone did not clear; that is the reading of the
message, not a traced cause. Two standalone sessions on run 11's global-route database (routed again, one
antenna iteration) tried the sequences: with an estimate from global routes alone, repair_design crashed
(signal 11 in ``ensureWireParasitic``, during its early sizing round); with every net estimated from
placement first and the routed nets then from their global routes, it ran, found 161 slew, 17 capacitance
and 5 fanout violations, and inserted 55 buffers. The post-antenna repair now uses the second sequence, and
run 13 was started again from its clock tree with it.
