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

![Routed layout of run 21, release 1.1's release run (the flow's final report picture of the frozen layout): SRAMs pink, the accumulator bank in the upper right](runs/21-routed-layout.png)

**Status: release 1.1 is abb9182.** Its release run (run 21, record 21-release-1.1) was one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of abb9182 with an empty build folder, at eight
threads, to both verdicts, every project check and both sets of views, in 4 h 36 min, with exit status 0.
Release 1.1 adds to release 1.0 the clock balance on extracted arrivals in the post-route repair round (9bbe371), which closes the
core clock skew.

- **Frozen layout: SIGNOFF PASS moire_tx (29 checks, the locked limits compared), and every project check
  passes.** Setup +0.227 ns at ss, hold +0.005 ns at ff, no slew, capacitance, clock-transition or antenna
  violation, drc, lvs, the comparison with the RTL, the gate-level bench, IR drop and power; clock skew 0.453
  ns at ss (limit 0.6), idle power 13.18% of full load (limit 15%), hold-buffer area 2.03% (limit 8%), global
  routing without overflow, floorplan, scan flush and four-state reset.
- **Kit-update ECO: SIGNOFF PASS moire_tx_eco (30 checks, the locked limits compared), and every project
  check passes.** Setup +0.003 ns at ss and hold +0.050 ns at ff on the updated kit, no slew pin over its
  limit, clock transition 143.94 ps, clock skew 0.506 ns at ss, no banned cell left (3,384 replaced), the
  SRAMs, pins and grid exactly as frozen, drc, lvs, the comparison with the RTL and the gate-level bench.
- Views of both databases were built and read back.
- `signoff/pending` is empty. `runs/signoff.csv` holds the release run's record of both databases.

Release 1.0 (feb75ba, run 18) signed off the frozen layout with clock skew open at 0.820 ns; its figures stand
in the last column below. Main after abb9182 adds documents, two analyses of the global-route estimate
(`scripts/hold_compare.tcl`, `scripts/clock_net_compare.*`) and new report-folder names in three project
checks (record 21); the flow and the RTL are release 1.1's.

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
"Extracted" means sign-off's SPEF. SRAM timing rests on the kit's typical-only view and is an estimate. The
release 1.1 columns are run 21, the release run of abb9182 (RTL of 8a9c329). The ECO runs on the frozen
layout with the updated kit (met1 to met3 capacitance +12%, banned cells). The last column is release 1.0's
frozen layout (run 18, feb75ba).

| Target | Limit | Release 1.1 frozen layout (run 21) | Release 1.1 kit-update ECO (run 21) | Release 1.0 frozen layout (run 18) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock compared | SIGNOFF PASS, 30 checks, lock compared | SIGNOFF PASS, 29 checks |
| Setup at ss, func and shift, extracted | WNS >= 0 at 80 MHz | +0.227 ns (run 13: -0.531): met | +0.003 ns (the frozen layout read -0.418 on the updated kit): met | +0.246 ns |
| Hold, every corner and mode, extracted | >= 0 | +0.005 ns at ff, +0.057 at tt, +0.162 at ss: met | +0.050 ns at ff, +0.105 at tt, +0.262 at ss: met | +0.010 ns at ff |
| Slew and capacitance, extracted | the SDC's 1.0 ns and Liberty's limits | 0 pins over (worst slew 0.9945 ns at ss): met | 0 pins over (worst slew 0.9915 ns at ss): met | 0 pins over |
| SRAM data-output load, extracted | 27.56 fF less 12% (24.61 fF) | 5.25 fF worst of 224 pins (run 13: 87.2 fF): met | 5.40 fF worst of 224 pins: met | 5.25 fF |
| Clock transition at the registers | <= 150 ps at tt | 131.89 ps worst: met | 143.94 ps worst: met | 131.75 ps |
| Core clock skew, every corner and mode, extracted | <= 0.6 ns (aim 0.45) | 0.453 ns at ss, 0.298 at tt, 0.205 at ff (run 13: 1.007 at ss): met | 0.506 ns at ss, 0.328 at tt, 0.226 at ff: met | 0.820 ns at ss: missed |
| Port clock skew (sign-off) | <= 0.5 ns func | 0.178 ns at ss: met | 0.195 ns at ss: met | 0.389 ns |
| Idle power against full load, extracted | <= 15% | 13.18% (8.65 mW idle, 65.63 mW at full load, standard cells): met | 12.91% (8.80 mW idle, 68.19 mW at full load): met | 12.64% |
| Hold-buffer area | < 8%, frozen aim 3.5% | 2.03% (4,004 buffers): met | 2.03% (4,131 buffers): met against 8% | 2.07% |
| Banned cells (kit update) | none in the ECO layout | 2,875 xor2_1 and 509 xnor2_1 (allowed before the update) | 0 of every family (3,384 replaced by xor2_2 and xnor2_2): met | as release 1.1 |
| Die area (locked goal) | <= 5,373,100 um2 | 2,761.38 x 1,945.76 um, 5,372,983 um2: met | unchanged (frozen outline) | unchanged |
| Global routing | no overflow before detailed routing | 0 overflow, 6.74 m: met | - | 0 overflow |
| Detailed routing, DRC and LVS | clean | 0 router violations, drc 3 of 3, lvs: met | 0 router violations, drc 3 of 3, lvs: met | met |
| Antennas | none | 0 nets: met | 0 nets: met | 0 nets |
| Static IR drop | <= 2% per rail | 5.49 mV worst (0.31% of 1.8 V), 38 feed points a rail: met | 5.54 mV worst (0.31%): met | 5.04 mV |
| Power at full load, tt (clock network) | - | 82.84 mW (24.99 mW) | 84.53 mW (25.64 mW) | 78.09 mW (20.24 mW) |
| Comparison with the RTL | every register | passes, 7 of 7: met | passes, 7 of 7: met | passes |
| Gate-level bench | every test passes | 24 of 24: met | 24 of 24: met | 24 of 24 |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | - | 5.000 |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | - | 45,894 |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run (17150f5) | - | 13 |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 87,038 cells after synthesis (LANES = 1), 15,018 flops and latches (unit table in the plan) | - | 87,038 |
| Coverage | 90% lines and branches | 99.45% lines, 98.83% branches | - | as release 1.1 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor is listed below | - | as release 1.1 |
| Scan | nine chains, flushed | 8 chains of 1,841 flops (1,842 on chain 0) on `clk_core`, 289 on `clk_conv`; flush passes (1,922 shift cycles) | flush passes (1,922 shift cycles) | passes |
| Four-state reset | no control output unknown | all known | all known | all known |

Known weaknesses:

- The clock balance adds 874 clock buffers of their leaf drivers' cells, mostly clkbuf_16, after routing:
  clock power rises from 20.24 to 24.99 mW at full load (the block's from 78.09 to 82.84 mW), and idle power
  against full load from 12.64% to 13.18% (limit 15%), since lifts on the free-running leaves run in idle too.
  Lifting whole gated branches first, with the tree's own padding, and then the leaves that stay short (run 22,
  record 21) took 61 branch pads and 294 leaf buffers for the same skew and saved 1.86 mW at full load but
  nothing in idle, and it missed hold at ff by 0.025 ns on 7 scan inputs; it is not in the flow.
- The clock tree is balanced on placement parasitics after it is built and once more after routing on the
  extracted arrivals; the insertion delay at ss is about 8.1 to 8.6 ns of the 12.5 ns period, behind long
  chains of pads in front of and behind the clock gates. A tree built to one latency target from the start,
  with a short trunk, was tried once as a trunk with tapped branches (run 14, 1.026 ns after the tree) and not
  adopted.
- Hold at ff on scan-shift paths is closed by the post-route repair round on the kit's extraction, not by the
  flow's repair after global routing: on run 21's base layout the global-route estimate read fast-corner hold
  at +0.038 ns where the extraction read -0.023 ns (17 bank scan inputs). The estimate puts the clock tree's
  drivers 0.23 ns later on average, and its short pad and gate nets carry about twice their extracted
  capacitance, so launching branches with more pads read later than they route (record 21). A larger hold
  margin at global route or a matched estimate of the short clock nets was not tried. The round repairs hold
  in any case, since its balance moves the leaves after routing (13 buffers in run 21).
- The post-route repair round does not split clock leaves: run 15's split leaf routed up to 0.5 ns later than
  its placement estimate and broke hold by 0.162 ns at ss (run 17 record). On run 15's base layout, whose ECO
  (run 19e) left one bank leaf at 156.63 ps against 150, a leaf that the round leaves over its aim with a
  clkbuf_16 driver has no further remedy; release 1.1's layout has no such leaf (143.94 ps on the ECO, 131.89 ps frozen).
- The ECO's setup margin at ss is thin: +0.003 ns in release 1.1 (release 1.0: +0.006 ns; run 19e: +0.0003 ns). Its
  repair stops at zero slack on its own estimate.
- Detailed routing on a routed layout can stop on a pin without an access point (DRT-1231) on a net that the
  round did not touch, and the cause was not found. The rounds list such a net and run again in a new session
  with its wires taken off (`flow/access_retry.sh`); release 1.1's repair round needed none and its ECO's second round one, at `u_ifft/_17098_/B`, as in release 1.0.
- The clock-skew check's test on bad inputs (`tests/flow/test_clock_skew.sh`) is not part of CI. It passes on
  run 21's frozen database and fails on its tree-stage database, whose intact tree reads 0.701 ns on placement
  parasitics before the post-route balance (record 21).
- The typical-only SRAM view stands in at every corner with a derate; SRAM timing, power and IR drop are
  estimates.
- The registered read's 900 group and select registers have a gate of their own, which stops them through
  captures and expansions (review item B12). The saving, estimated at 2.9 mW at tt, has not been measured on
  a layout.
- One mutant survives: `product_valid` stuck at 1 in the IFFT's product stage (`rtl/ifft.sv`). It only adds
  loads whose values are overwritten before any use, and no input found makes it visible; the tool's proof
  timed out, so it stays counted as a survivor.
- The cell count is 2.3 times the requirements' estimate of 38,000. The 7,750-flop bank, the split-product
  pipelines that 80 MHz needs at the slow corner, and the Booth trees account for it (plan, block summary).
- The lock's planned size of 76,000 cells is twice the requirements' estimate of about 38,000.

## Test command

```
make ci
```

CI (`.ci/run`) installs what it needs and runs this command: the model self-test, the kit update's test on
bad inputs, the routing retry's test on bad inputs (`tests/flow/test_access_retry.sh`), `signoff run
signoff/moire_tx.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check, the scan flush of every chain and
the four-state reset simulation on the placed netlist, and the SRAM data-output loads on placement parasitics,
each of the last four with its test on a bad input. The function checks and the flow run side by side.

`make` builds the frozen layout in `build/flow` at a pinned eight threads: synthesis to detailed routing with
the ORFS stages and the project's global-route stage (`make routed`), then `make repair`, which extracts the
routed layout at the slow and fast corners in a session of its own (`flow/extract_corners.tcl`) and runs the
post-route repair round (`flow/post_route_repair.tcl`: clock leaves over 0.225 ns at ss sized up, short
clock leaves lifted on the extracted arrivals (`flow/clock_balance_routed.tcl`, since release 1.1), hold
repair, slew and capacitance repair on the violating nets only, every antenna net repaired) into the flow
variant `frozen`, with its GDS. A round that stops on a pin without an access point runs again in a new
session (`flow/access_retry.sh`). `make layout` does both. `make signoff` builds it, runs `signoff run
signoff/moire_tx.toml` with every check in `func` and `shift` at the slow, typical and fast corners, then the
project's own checks on the frozen database with the sign-off run's extracted parasitics: floorplan and
utilization, scan flush, four-state reset, clock skew and clock-path slew at every corner and mode, idle
power, hold-buffer area against the frozen aim, and every SRAM data-output load against its limit less 12%.
It then builds the kit-update ECO from the frozen layout (`make eco`: `eco/kit_update.py` writes the updated
kit, `eco/eco.tcl` replaces the banned cells, repairs and reroutes) and signs it off with
`signoff/moire_tx_eco.toml` and the project's checks, banned cells, the frozen SRAMs and grid and the SRAM
data-output load among them
(`make eco-signoff`). Every step runs even after a miss, and the target fails if any did. Open items stand in
`signoff/pending` with their figures. `make views` writes the hand-off views of the frozen layout and reads
them back, and `make views-eco` those of the ECO (integration notes, doc/integration.rst); `make signoff` runs
both. `make signoff SIGNOFF_ARGS=--record` writes the sign-off figures to `runs/signoff.csv`.

## RTL freeze

The RTL is frozen at commit 8a9c329. Its last two changes had reasons from reports: the accumulator bank's
lane read is registered (44c7b43, run 13's sign-off setup report, with its own review in the design review
table), and the mapper's repeat mask reads zero for tone counts 12 to 15 (8a9c329, the rtl check's report).
From here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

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
| `eco/` | kit update, ECO script and the ECO's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | project checks that the sign-off command does not make; `hold_compare.tcl` and `clock_net_compare.*` are analyses of the global-route estimate against extraction (record 21), not checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, the records of runs that decided something, and `signoff.csv` (written by `signoff run --record`) |
