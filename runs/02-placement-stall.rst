Placement stalls in the resizer
===============================

The first two placements of the full design never reached detailed placement in reasonable time. Both
stopped in the resizer's ``repair_design``, which the timing-driven global placer calls on the whole design.

First attempt
-------------

The timing-driven iteration at overflow 0.63 printed no progress for 30 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    132510

Stack samples showed ``repairNet`` re-estimating a very large net after each change. The largest net is the
scan enable, which reaches 13,860 scan flops and 213 clock gates (14,073 pins). That net was held out of the
placer's repair with ``set_dont_touch``, and ``repair_design`` buffers it once after placement.

Second attempt
--------------

The same iteration then took 35 minutes, and global placement as a whole 41 minutes (``Took 2476 seconds:
global_placement``). The iteration also reported a worst slack of -255 ns, which came from the unbuffered
scan enable at every scan input and swamped the weights of the functional paths.

Diagnosis
---------

The repair was repeated alone on a copy placed to overflow 0.6. The repair ran through 118,000 of 122,515
nets in two minutes and then stalled on the last 4,500, which are the flops' output nets. Resizing a flop
moves its clock pin, and the estimator then re-estimates the whole clock net at that pin, up to 1,710 pins
(``u_adapt/gated_clk``). With the other flop sizes barred (``set_dont_use`` on the drive 2 and 4 scan flops),
the same repair finished in 38 seconds, and inserted 3,856 buffers in 2,739 nets. Marking the flops
``dont_touch`` instead is no fix, because the resizer then refuses to buffer in front of their pins
(``RSZ-3006``).

Fix
---

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - Flop sizes during global placement and repair_design
     - free
     - drive 1 only (``flow/hold_flop_sizes.tcl``)
   * - Scan enable during global placement
     - repaired by the placer
     - ``dont_touch``, buffered by ``repair_design`` afterwards
   * - Scan enable for the placer's timing weights
     - free
     - held at 0, released with the stitching
   * - ``repair_design`` on the placed copy
     - over 10 minutes, stopped
     - 38 seconds

Scan stitching itself ran correctly in the second attempt, with eight core chains of 1,635 to 1,637 flops and
289 flops on the converter chain.
