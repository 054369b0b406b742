# Moire-DPD transmit baseband

`moire_tx` is the S1G (802.11ah) 1 MHz/2 MHz transmit baseband of a HaLow access-point SoC, with
memory-polynomial predistortion. It maps coded bits from the PHY encoder onto 32- or 64-point OFDM symbols,
shapes and interpolates them to 16 Msps, predistorts them with four memory taps read from SRAM tables and
hands 12-bit samples to the DAC. An adaptation engine captures the predistorter output and the observation
receiver's feedback and accumulates the indirect-learning normal equations for host firmware. The block is
one flat level on sky130hd with seven SRAM macros, `clk_core` at 80 MHz and `clk_conv` at 16 MHz.

The specification is [doc/plan.rst](doc/plan.rst), the ports, packets and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings are in
[doc/design_review.rst](doc/design_review.rst).

![Placed layout after the clock tree, run 10: SRAMs blue, core flops yellow, converter flops magenta, other cells green; the accumulator bank is the array of columns in the upper right](runs/10-clock-tree-placement.png)

**Status: not signed off.** `make signoff` has run from a clean checkout through synthesis, placement, the
clock tree, global routing and detailed routing (0 violations after 8 passes), and was repairing antennas after
routing when these figures were written (run 10). The GDS and the sign-off tool's verdict on the final layout
have not been reached, so no figure below comes from
extracted parasitics. The layout reworks of runs 08 to 10 took global-route overflow from 5,802 edges to 84,
all in gcells over SRAM pin edges, which the project's global-route stage leaves to detailed routing.

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
Timing before routing uses placement or global-route parasitics. SRAM timing rests on the kit's typical-only
view and is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss, placed (func) | 80 MHz, WNS >= -0.625 ns at placement | +0.569 ns, TNS 0, hold +0.474 ns (ff +0.151) | run 10, 8162c92 |
| Core clock after the clock tree (func, placement parasitics) | setup and hold >= 0 | setup +0.114 ns at ss; hold -0.128 ns at ss, -0.062 ns at ff, left to the repair at global route | run 10, 8162c92 |
| Timing after global-route repair (flow constraints, both corners) | >= 0 | WNS 0, TNS 0 | run 10, d648321 |
| Shift mode (25 MHz), setup and hold at placement | >= 0 | +4.12 ns setup, +0.17 ns hold (ff) | placed report, 2755205 |
| Converter clock | 16 MHz | met at placement; crossings bounded at 12.5 ns with +4.12 ns worst slack | placed report, 2755205 |
| Port budgets, uncertainty, derates, exceptions | the specification's | `signoff --early` sdc, constrained, exceptions and taps pass in CI | CI on 8162c92 |
| Core clock skew, every corner and mode | <= 0.6 ns (aim 0.45) | 0.612 ns at ss, 0.344 at tt, 0.258 at ff, func and shift alike, placement parasitics: missed at ss | run 10, `scripts/clock_skew.sh` on 8162c92 |
| Clock-path slew (the SDC's 1.0 ns) | <= 1.0 ns | 0.643 ns worst, at ss | run 10, `scripts/clock_skew.sh` on 8162c92 |
| Idle power against full load | <= 15% | 16.05% (8.62 of 53.69 mW) after the clock tree, placement parasitics: missed | run 10, `scripts/idle_power.sh` on 8162c92 |
| Hold-buffer area | < 8%, frozen aim 3.5% | 1.05% after the clock tree | run 10, `scripts/hold_area.sh --frozen` on 8162c92 |
| Starting utilization, aspect ratio | 45%, about 1.4:1 | 47.2% after placement (scan flops, taps and the scan-enable tree included), 1.44:1 | CI on 8162c92 |
| Global routing | no overflow before detailed routing | 84 edges in 24 gcells over SRAM pin edges, where each gcell keeps 0 to 2 vertical tracks; routed with congestion allowed; 9.31 m of wire | run 10, d648321 |
| Static IR drop | <= 2% per rail | not measured (needs routing) | - |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | bench `workload`, 2755205 |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | bench `workload`, 2755205 |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run | 17150f5 |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 90,181 cells after synthesis (LANES = 1), 14,119 flops, 213 clock gates | run 01 and placement of 2755205 |
| Bench | every run passes | 12 of 12 | CI on 8162c92 |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches | CI on 8162c92 |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 95%; one survivor is listed below | CI on 8162c92 |
| Scan | nine chains, flushed | 8 chains of about 1,729 flops on `clk_core`, 289 on `clk_conv`; flush passes on the placed netlist | CI on 8162c92 |
| Four-state reset | no control output unknown | all known on the placed netlist | CI on 8162c92 |

Known weaknesses:

- The sign-off tool has not run on a routed layout. Every layout, timing and deck check is still open.
- One mutant survives: `product_valid` stuck at 1 in the IFFT's product stage (`rtl/ifft.sv`). It only adds
  loads whose values are overwritten before any use, and no input found makes it visible; the tool's proof
  timed out, so it stays counted as a survivor.
- The cell count is 2.4 times the requirements' estimate of 38,000. The 6,720-flop bank, the split-product
  pipelines that 80 MHz needs at the slow corner, and the Booth trees account for it (run 01).
- The lock's planned size of 76,000 cells is twice the requirements' estimate of about 38,000.
- Idle power misses the limit: 16.05% after the clock tree. The 906 registers on the free clock take 3.3 mW
  of the 8.6 mW at 80 MHz, and the branch pads in front of the unit gates keep toggling (runs 08 and 09).
  Gating the ingress registers that need no clock between packets, or padding after the gates, is the next
  step.
- Clock skew is 0.612 ns at ss, over 0.6 ns and well over the 0.45 ns aim. The accumulator bank's words are
  two gates deep, the deepest branch, and the other branches are padded up to it (runs 08 to 10).
- Global routing leaves 84 overflowing edges over the SRAM pin edges, so the project's global-route stage
  allows congestion, and detailed routing must resolve them.
- Antenna repair after global route inserts 13,452 diodes in five rounds (ratio margin 30%) and leaves 6 nets.
- Detailed routing starts from 77,993 violations, mostly met1 shorts, with 36% of the wire on met1: the met1
  adjustment of 0.30 lets global routing use met1 for long routes. It reached 0 violations after 8 passes,
  about 40 minutes (run 10).

## Test command

```
make ci
```

CI (`.ci/run`) installs what it needs and runs this command: the model self-test, `signoff run
signoff/moire_tx.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check, the scan flush of every chain and
the four-state reset simulation on the placed netlist, each of the last three with its test on a bad input.

`make signoff` runs the whole flow in `build/flow` to the GDS, then `signoff run signoff/moire_tx.toml` with
every check in `func` and `shift` at the slow, typical and fast corners, then the project's own checks on the
final database with the sign-off run's extracted parasitics: floorplan and utilization, scan flush, four-state
reset, clock skew and clock-path slew at every corner and mode, idle power, and hold-buffer area against the
frozen aim. Every step runs even after a miss, and the target fails if any did. Open items stand in
`signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit 2755205, the last change under `rtl/`. The runs since then (08 to 10) changed the
layout, not the RTL, and took routing from 5,802 overflowing edges to 84. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The idle-power miss of run 10 is such a reason
if padding after the gates does not close it: the free ingress registers would then need a clock gate.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only its SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130 kit in `$PDK_ROOT` (sky130_fd_sc_hd, sky130_sram_macros).
- Verilator, Yosys with read_slang, Icarus Verilog, OpenROAD, Python 3 with NumPy (pytest for the model
  test, installed by `.ci/run`).

`build/` holds every generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model and the vector generator |
| `tests/` | model self-test, unit tests, generated vectors (`tests/cases/`), flow check test |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid and scan scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | project checks that the sign-off command does not make |
| `doc/` | specification, interface, review table |
| `runs/` | run table and the records of runs that decided something |
