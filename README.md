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

![Routed layout of run 11 (the flow's final report picture, base variant): SRAMs pink, the accumulator bank's columns in the upper right](runs/11-routed-layout.png)

**Status: not signed off.** The flow runs from a clean checkout to a GDS (run 10, then run 11 on the same
placement with a reworked clock tree), and the sign-off tool has run on three final layouts. On run 11's
repaired layout (the eco variant, which renames the scan port buffers) DRC, LVS, routing, power, IR drop,
parasitics, equivalence with the synthesized netlist, the gate-level bench, crossings, grid, placement, sdc,
constraints and exceptions pass (21 checks). Antenna (1 net), electrical, slack, clocks, rtl and record fail
and stand in `signoff/pending`, so that run reads SIGNOFF OPEN against the open items as committed (it ran with
three rows that it showed to be closed, since removed). The project's skew and global-route items are open
too. Run 11 meets the idle-power limit on extracted parasitics. The scripted repair round on the routed layout
(`make eco`) routed clean only with its timing and slew repairs switched off, so the timing, slew and
clock-transition misses remain.

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
"Extracted" means sign-off's SPEF of the final layout; earlier figures use placement or global-route
parasitics. SRAM timing rests on the kit's typical-only view and is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at ss (func), extracted | 80 MHz, WNS >= 0 | -0.827 ns, 15 endpoints, on nets slowed by antenna diodes (run 10: -0.913 ns): missed | run 11 sign-off |
| Hold, every corner, extracted | >= 0 | -0.192 ns ss, -0.161 tt, -0.119 ff, from `scan_in[2]` to its first flop: missed | run 11 sign-off |
| Timing after global-route repair (flow constraints, both corners) | >= 0 | met, run 10 and run 11 | run 11, c497506 |
| Slew and capacitance, extracted | the SDC's 1.0 ns and Liberty's limits | 696 pins over slew at ss (worst 1.81 ns, at antenna diodes on accumulator-bank nets), 6 over capacitance, among them a table SRAM's `dout0[29]` at 86 fF: missed | run 11 sign-off |
| Clock transition at the registers | <= 150 ps at tt (sign-off's limit) | 359 ps, 189 pins, long leaves along the bank's word rows and past SRAM clock pins: missed | run 11 sign-off |
| Core clock skew, every corner and mode, extracted | <= 0.6 ns (aim 0.45) | 0.944 ns at ss, 0.533 at tt, 0.350 at ff (run 11); 0.965 at ss (run 10): missed. After the tree on placement parasitics: 0.581 ns at ss (run 11) | run 11, `scripts/clock_skew.sh` on 82683c5 |
| Clock-path slew (the SDC's 1.0 ns), extracted | <= 1.0 ns | 0.584 ns worst at ss | run 11, `scripts/clock_skew.sh` |
| Idle power against full load, extracted | <= 15% | 13.80% (7.03 of 50.92 mW): met; run 10 had 15.55% | run 11, `scripts/idle_power.sh` on 82683c5 |
| Hold-buffer area | < 8%, frozen aim 3.5% | 1.79% on run 11's final layout: met | run 11 eco, `scripts/hold_area.sh --frozen` |
| Starting utilization, aspect ratio | 45%, about 1.4:1 | 47.2% after placement, 1.44:1 | CI on b595006 |
| Global routing | no overflow before detailed routing | 75 edges over SRAM pin edges, each gcell keeping 0 to 2 vertical tracks; routed with congestion allowed: missed | run 11 |
| Detailed routing, DRC and LVS | clean | 0 router violations; sign-off drc and lvs pass on run 10's and run 11's base and eco layouts: met | run 11 eco sign-off, 4e4e182 |
| Antennas | none | 1 net left, a bank net at ratio 523 against 400 (run 10: a table SRAM address pin): missed | run 11 sign-off |
| Static IR drop | <= 2% per rail | 4.44 mV on VDD, 4.69 mV on VSS (0.26% of 1.8 V), 38 feed points a rail: met | run 11 eco sign-off, 4e4e182 |
| Comparison with the RTL | every register | 58 tone-mapper registers unpaired (state recoding, packed store words); synthesis hook added since, not yet through the flow: missed | run 10 sign-off; hook b595006 |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | bench `workload`, 2755205 |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | bench `workload`, 2755205 |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run | 17150f5 |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 90,181 cells after synthesis (LANES = 1), 14,119 flops, 213 clock gates | run 01 and placement of 2755205 |
| Bench and gate-level bench | every run passes | 12 of 12 in CI; sign-off's gatesim 24 of 24 on run 10's final netlist | CI on b595006; run 10 |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches | CI on b595006 |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 95%; one survivor is listed below | CI on b595006 |
| Scan | nine chains, flushed | 8 chains of about 1,729 flops on `clk_core`, 289 on `clk_conv`; flush passes on run 10's final netlist (1,809 shift cycles) | run 10 final |
| Four-state reset | no control output unknown | all known on run 10's final netlist | run 10 final |

Known weaknesses:

- No layout is signed off. Run 11's layouts fail sign-off on the items above (run 11 record).
- The repair round on the routed layout routes clean only with its repairs off: with timing and slew repair
  it changed about 1,000 cells in and around the accumulator bank and detailed routing stalled at 10,000 to
  12,000 violations, and one antenna buffer there left 7 shorts. Slack, slew, clock transition, skew and the
  antenna leftover all wait on it (run 11).
- The flow's antenna repair after global route inserts about 13,500 diodes after the last slew repair, so some
  bank nets carry up to 30 diodes and their slew reaches 2.5 ns at ss. A slew repair after the antenna repair,
  inside the global-route stage, is the fix that the flow still needs.
- Clock skew is balanced on placement parasitics and moves by about 0.35 ns once routed. The repair round's
  clock step (leaf splits for transition, padding on extracted nets) took skew to 0.543 ns at ss on run 11's
  extracted nets without routing, but is off by default since its routing did not converge.
- Scan stitching named the port buffers with brackets (`scan_port_buffer_scan_out[8]`), which sign-off's power
  and IR checks could not read back from its own SPEF. New placements name them without brackets; the repair
  round renames them in older layouts, after which power, IR and parasitics passed (run 11 eco).
- The sign-off comparison with the RTL fails on the tone mapper because synthesis recoded `m1_class` and packed
  the `store` words. A synthesis hook (`flow/synth_canonicalize.tcl`) keeps them; on the mapper alone 368 of
  369 points then prove, and `m1_i_negative` stays unproven, possibly through the RTL's X for tone counts 12
  to 15. No layout has been built with the hook.
- One mutant survives: `product_valid` stuck at 1 in the IFFT's product stage (`rtl/ifft.sv`). It only adds
  loads whose values are overwritten before any use, and no input found makes it visible; the tool's proof
  timed out, so it stays counted as a survivor.
- The cell count is 2.4 times the requirements' estimate of 38,000. The 6,720-flop bank, the split-product
  pipelines that 80 MHz needs at the slow corner, and the Booth trees account for it (run 01).
- The lock's planned size of 76,000 cells is twice the requirements' estimate of about 38,000.
- Global routing leaves 75 overflowing edges over the SRAM pin edges, so the project's global-route stage
  allows congestion, and detailed routing resolves them (0 violations in runs 10 and 11).
- The clock tree's insertion delay is about 10 ns at ss (nested unit gates, each with its own tree), which
  leaves the top-level gates' enables little setup time once their branch pads stand after them; two gates
  keep their pads in front for that reason (run 11).
- Changes to `scripts/clock_branches.tcl` after run 11's tree (leaf chains in front of leaf buffers, clkbuf_8
  pads at SRAM clock pins) have run only in the repair round's standalone test, not in a clock-tree stage.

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

`make parasitics` extracts the base layout only. `make eco` runs the repair round (`flow/eco.tcl`) on it as
the flow variant `eco`; `ECO_REPAIR`, `ECO_ANTENNA_BUFFERS` and `ECO_CLOCK_TREE` switch its parts. `make
signoff-run VARIANT=eco` signs off that variant, and `make release` chains the four from a clean checkout. The
round has not yet finished on this design (see the weaknesses).

## RTL freeze

The RTL is frozen at commit 2755205, the last change under `rtl/`. The runs since then (08 to 11) changed the
layout, not the RTL. Run 11 met the idle-power limit with the clock tree alone (branch pads after the unit
gates, smaller free leaves), so the free ingress registers keep their clock. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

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
