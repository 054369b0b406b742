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

![Placed layout: SRAMs blue, core flops yellow, converter flops magenta, other cells green](runs/04-placement-density.png)

**Status: not signed off.** The design is placed with timing met at the slow corner and has a first clock
tree. Global routing still overflows over the accumulator bank, so routing, GDS and the full sign-off run
(`make signoff`) are not done, and no figure below comes from extracted parasitics.

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
Timing before the clock tree uses placement parasitics and ideal clocks. SRAM timing rests on the kit's
typical-only view and is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss, placed (func) | 80 MHz, WNS >= -0.625 ns at placement | +0.404 ns, TNS 0, hold +0.584 ns | run 06, c9855a4 |
| Core clock, setup at ss after the clock tree (func) | WNS >= 0 | -0.006 ns, on the run 03 placement | run 05, 3c7eea5 |
| Hold at ff after the clock tree (func) | >= 0 | -0.019 ns | run 05, 3c7eea5 |
| Shift mode (25 MHz), setup and hold at placement | >= 0 | +4.12 ns setup, +0.17 ns hold (ff) | placed report, 2755205 |
| Converter clock | 16 MHz | met at placement; crossings bounded at 12.5 ns with +4.12 ns worst slack | placed report, 2755205 |
| Port budgets, uncertainty, derates, exceptions | the specification's | `signoff --early` sdc, constrained, exceptions and taps pass | early run on the placed database, 7a281dd |
| Core clock skew | <= 0.6 ns (aim 0.45) | 0.59 ns spread of register and SRAM clock arrivals at ss, 0.22 at ff (tree script's figure, not the sign-off's) | run 05, 3c7eea5 |
| Idle power against full load | <= 15% | 18.5% (10.43 of 56.27 mW) after the clock tree, placement-estimated parasitics: missed | run 07, `scripts/idle_power.sh` at 9516cc9 |
| Hold-buffer area | < 8% (aim 3.5%) | 0.58% after the clock tree (1,063 `buf_2`) | run 07, `scripts/hold_area.sh` at 866652d |
| Starting utilization, aspect ratio | 45%, about 1.4:1 | 46.3% after placement (scan flops and taps included), 1.44:1 | run 06, c9855a4 |
| Static IR drop | <= 2% per rail | not measured (needs routing) | - |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | bench `workload`, 2755205 |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | bench `workload`, 2755205 |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run | 17150f5 |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 90,181 cells after synthesis (LANES = 1), 14,119 flops, 213 clock gates | run 01 and placement of 2755205 |
| Bench | every run passes | 12 of 12 | `signoff --only bench`, 2755205 |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches | `signoff --only coverage`, 2755205 |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 95%; one survivor is listed below | `signoff --only mutants`, 2755205 |
| Scan | nine chains, flushed | 8 x 1,728 or 1,729 flops on `clk_core`, 289 on `clk_conv`; flush passes | `scripts/scan_flush.sh` on the placed database, 008a615 |
| Four-state reset | no control output unknown | all known | `scripts/xcheck.sh` on the placed database, 008a615 |

Known weaknesses:

- One mutant survives: `product_valid` stuck at 1 in the IFFT's product stage (`rtl/ifft.sv`). It only adds
  loads whose values are overwritten before any use, and no input found makes it visible; the tool's proof
  timed out, so it stays counted as a survivor.
- The cell count is 2.4 times the requirements' estimate of 38,000. The 6,720-flop bank, the split-product
  pipelines that 80 MHz needs at the slow corner, and the Booth trees account for it (run 01).
- The lock's planned size of 76,000 cells is twice the requirements' estimate of about 38,000.
- Idle power misses the limit after the clock tree: 289 `clkbuf_16` on the ungated core trunk toggle in
  idle (about 6.2 mW). The tree needs its gates higher and the free trunk smaller (run 07).
- Global routing overflows: 5,802 edges on met1 to met4 after the clock tree (run 05, picture
  `runs/05-global-route-congestion.png`), almost all over the accumulator bank, whose 168 word clock gates sit
  together while each word's 40 registers spread across the bank. The scan enable is placed as a chain of
  19 buffers (12.8 ns at ss). Both are the next work, ahead of detailed routing.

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

The RTL is frozen at commit 2755205, the last change under `rtl/`. The runs since then (08 to 10) called for
no RTL change: the routing and idle-power work was done in the layout. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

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
