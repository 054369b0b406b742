First synthesis and the lane count
==================================

The first synthesis of the whole RTL (commit 09c52c1, ``LANES`` = 2) used the flow's carry-lookahead settings
(``ABC_AREA`` = 1, no adder map, ``SYNTH_ARGS`` = -noabc, Kogge-Stone carry lookahead). Yosys reported::

   136157 2.35E+06 moire_tx
    32653 2.46E+05   accumulator_bank
    18527 9.16E+04   correlation_lane (lane 0)
    17203 8.37E+04   correlation_lane (lane 1)
    22844 1.16E+05 dpd
    15690 8.21E+04 ifft
     9917 6.27E+04 shaper

That is 13,860 flip-flops and 213 clock gates, against 10,000 to 11,000 flops and about 38,000 cells in the plan,
and it is over the size check's 1.5 times the planned 76,000 cells. The flop count (R13) is higher than the
plan's because the predistorter, IFFT and shaper pipelines split every product into registered halves.

The same RTL was then synthesized with ``LANES`` = 1 under six mapping settings, with a timing estimate at
ss_100C_1v60 on each netlist (OpenROAD ``repair_design`` on the unplaced netlist, the project SDC, ideal clocks,
no wire load). The worst datapath slack leaves out the register-file clock-gate enable (-3.29 ns in every
variant), which is an RTL path from the encoder inputs.

.. list-table::
   :header-rows: 1

   * - Variant
     - Settings
     - Cells
     - Area (um2, macros included)
     - Worst datapath slack (ns)
   * - A
     - Kogge-Stone, no adder map, ``-noabc``, ABC area script
     - 122,378
     - 2.28e6
     - +2.70
   * - B
     - kit full-adder map, default ABC script
     - 58,929
     - 2.15e6
     - -7.97 (16-bit ripple carries, 1.06 ns per ``fa_1``)
   * - C
     - Booth multipliers, Brent-Kung carry lookahead, no adder map
     - 105,951
     - 2.22e6
     - +1.93
   * - E
     - Booth, Kogge-Stone, no adder map
     - 115,304
     - 2.25e6
     - +2.54
   * - F
     - Booth, Brent-Kung, kit full-adder map
     - 81,514
     - 2.19e6
     - -1.20
   * - G
     - Booth, Kogge-Stone, kit full-adder map
     - 87,627
     - 2.21e6
     - -0.45

One lane saves about 17,000 cells with any setting, and it is the lane count nearest 38,000 cells, so
``LANES`` is 1. An update then takes 509 x 90 + 70 = 45,880 cycles (bench ``update_cycles`` 45,894 on commit
864f6e6, within 46,080 / ``LANES`` + 800). The flop count with one lane is 13,377.

G keeps the full-adder cells for the Booth partial-product trees and fast carry lookahead for the final adds. It
gives 28% fewer cells than A for a few paths that the RTL must pipeline further (the register-file gate enable,
the predistorter squares and the IFFT product halves). No setting reaches 38,000 cells with the specification's
bank of 6,720 flops and the split-product pipelines. The count stands as measured in the README.
