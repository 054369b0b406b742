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

![Routed layout of run 17, which release 1.0 (run 18) rebuilt (the flow's final report picture of the frozen layout): SRAMs pink, the accumulator bank in the upper right](runs/17-routed-layout.png)

**Status: release 1.0 is feb75ba.** Its release run (run 18, record 18-release-1.0) was one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of feb75ba with an empty build folder, at eight
threads, to both verdicts, every project check and both sets of views, in 5 h 03 min. It rebuilt run 17's
frozen layout: every figure that sign-off records came out identical.

- **Frozen layout: SIGNOFF PASS moire_tx (29 checks, the locked limits compared).** Setup +0.246 ns at ss,
  hold +0.010 ns at ff, no slew, capacitance, clock-transition or antenna violation, drc, lvs, the comparison
  with the RTL, the gate-level bench, IR drop and power. The project's checks pass except clock skew:
  0.820 ns at ss against 0.6 ns, open in `signoff/pending` of the release.
- **Kit-update ECO: SIGNOFF FAIL moire_tx_eco, not signed off.** 29 checks passed, electrical among them (no
  slew pin over its limit, where run 17's ECO left 10), setup +0.006 ns at ss and hold +0.050 ns at ff on the
  updated kit, and the SRAMs, pins and grid exactly as frozen. The routing check could not run: the kernel
  killed one of its router sessions for memory while another sign-off ran beside it on this machine, and a
  check that cannot run fails. Sign-off run again in full on the same ECO database, alone on the machine,
  gave **SIGNOFF PASS moire_tx_eco, 31 checks** (record 18); that pass is not the release run's own verdict.
  Clock skew is 0.837 ns at ss (open).
- Views of both databases were built and read back.

**After the release, main adds the third attempt at clock skew (9bbe371):** the post-route repair round lifts
the short clock leaves on extracted arrivals (`flow/clock_balance_routed.tcl`). On run 15's base layout
(run 19) sign-off read 0.449 ns at ss, and 0.510 ns on the ECO of that layout; on run 17's base layout, the
one that release 1.0 rebuilt, 0.453 ns (run 20), with every other check of both kinds passing but the record of
power and cell area. It costs about 5 mW of clock power. No clean-checkout `make signoff` of main with it has
been made, so release 1.0 does not include it, and the ECO of run 19's layout missed the clock transition limit
on one leaf (below).

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
"Extracted" means sign-off's SPEF. SRAM timing rests on the kit's typical-only view and is an estimate. The
release columns are run 18, the release run of feb75ba (RTL of 8a9c329); its frozen layout matches run
17's in every figure that sign-off records, and `runs/signoff.csv` holds its record of both databases. The
ECO runs on the frozen layout with the updated kit (met1 to met3 capacitance +12%, banned cells). The last
column is main's flow after the release (9bbe371): its post-route round on run 17's base layout (run 20, seven
threads) and the ECO of its round on run 15's base layout (run 19e); neither is a clean-checkout run.

| Target | Limit | Release 1.0 frozen layout (run 18) | Release 1.0 kit-update ECO (run 18) | Main with the clock balance (runs 20 and 19e) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run: SIGNOFF FAIL, routing check killed for memory, 29 checks pass; run again alone on the same database: SIGNOFF PASS, 31 checks | run 20: every check but the record of power and cell area; 19e: clocks and record fail |
| Setup at ss, func and shift, extracted | WNS >= 0 at 80 MHz | +0.246 ns (run 13: -0.531): met | +0.006 ns (the frozen layout read -0.398 on the updated kit): met | +0.227 ns; ECO +0.0003 ns |
| Hold, every corner and mode, extracted | >= 0 | +0.010 ns at ff, +0.047 at tt, +0.185 at ss: met | +0.050 ns at ff, +0.083 at tt, +0.251 at ss: met | +0.005 ns at ff; ECO +0.050 |
| Slew and capacitance, extracted | the SDC's 1.0 ns and Liberty's limits | 0 pins over: met | 0 pins over (run 17's ECO: 10 at 1.04 ns): met | 0; ECO 0 |
| SRAM data-output load, extracted | 27.56 fF less 12% (24.61 fF) | 5.25 fF worst of 224 pins (run 13: 87.2 fF): met | 5.38 fF worst of 224 pins (project check, new in feb75ba): met | 5.25 fF: met |
| Clock transition at the registers | <= 150 ps at tt | 131.75 ps worst: met | 143.96 ps worst: met | 131.89 ps; ECO of run 19: 156.63 ps on 8 pins of one bank leaf, missed |
| Core clock skew, every corner and mode, extracted | <= 0.6 ns (aim 0.45) | 0.820 ns at ss, 0.483 at tt, 0.332 at ff: missed (open) | 0.837 ns at ss, 0.516 at tt, 0.356 at ff: missed (open) | 0.453 ns at ss, 0.298 tt, 0.205 ff: met; ECO of run 19: 0.510 ns at ss, 0.325 tt, 0.217 ff, met |
| Port clock skew (sign-off) | <= 0.5 ns func | 0.389 ns at ss: met | 0.382 ns at ss: met | 0.294 ns; ECO 0.257 |
| Idle power against full load, extracted | <= 15% | 12.64% (7.43 mW idle, 58.76 mW at full load, standard cells): met | 12.36%: met | 13.18%; ECO of run 19: 12.14% |
| Hold-buffer area | < 8%, frozen aim 3.5% | 2.07% (4,019 buffers): met | 2.08%: met against 8% | 2.03% (13 buffers added by the round); ECO of run 19: 1.64% |
| Banned cells (kit update) | none in the ECO layout | 2,875 xor2_1 and 509 xnor2_1 (allowed before the update) | 0 of every family (3,384 replaced by xor2_2 and xnor2_2): met | ECO of run 19: 0 |
| Die area (locked goal) | <= 5,373,100 um2 | 2,761.38 x 1,945.76 um, 5,372,983 um2: met | unchanged (frozen outline) | unchanged |
| Global routing | no overflow before detailed routing | 0 overflow, 6.74 m: met | - | as release 1.0 |
| Detailed routing, DRC and LVS | clean | 0 router violations, drc 3 of 3, lvs: met | 0 router violations, drc 3 of 3, lvs; routing check passes when run again (above) | 0, drc, lvs: met |
| Antennas | none | 0 nets: met | 0 nets: met | 0; ECO 0 |
| Static IR drop | <= 2% per rail | 5.04 mV worst (0.28% of 1.8 V), 38 feed points a rail; 78.09 mW at full load (tt): met | 5.10 mV worst (0.28%); 79.76 mW at full load (tt): met | 5.49 mV (0.31%), 82.84 mW; ECO of run 19 5.59 mV, 84.79 mW |
| Comparison with the RTL | every register | passes, 7 of 7: met | passes, 7 of 7: met | passes |
| Gate-level bench | every test passes | 24 of 24: met | 24 of 24: met | 24 of 24 |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | - | - |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | - | - |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run (17150f5) | - | - |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 87,038 cells after synthesis (LANES = 1), 15,018 flops and latches (unit table in the plan) | - | - |
| Coverage | 90% lines and branches | 99.45% lines, 98.83% branches | - | - |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor is listed below | - | - |
| Scan | nine chains, flushed | 8 chains of 1,841 flops (1,842 on chain 0) on `clk_core`, 289 on `clk_conv`; flush passes (1,922 shift cycles) | flush passes (1,922 shift cycles) | flush passes |
| Four-state reset | no control output unknown | all known | all known | all known |

Known weaknesses:

- Release 1.0 misses clock skew on both databases (0.820 and 0.837 ns at ss against 0.6). Its padded tree is
  balanced on placement parasitics (0.689 ns after the tree) and spreads once routed. A trunk with tapped
  branches (run 14 record) read 1.026 ns after the tree and was not adopted. The third attempt, the balance on
  extracted arrivals in main's post-route round, met the limit in runs 19, 19e and 20 (0.449, 0.510 and 0.453
  ns at ss) but is not in release 1.0 and has not run from a clean checkout.
- The clock balance adds 743 to 874 clock buffers of their leaf drivers' cells, mostly clkbuf_16: clock power
  rises by about 5 mW (25%) and the block's by 6% at full load, and idle power against full load from 12.64%
  to 13.18% on run 17's base layout (limit 15%), since the lifts on the free-running leaves run in idle too. Lifting whole branches would take fewer
  buffers and was not tried. The runs that met skew with it were not recorded, so main's next sign-off without
  `--record` fails the record check on power and cell area until a release run records them.
- The ECO of run 19's layout breaks the clock transition limit on 8 pins of one bank leaf (156.63 ps at tt):
  the frozen round leaves that leaf 0.004 ns over its slow-corner aim because its driver is already a
  clkbuf_16 and it splits no leaf, and the ECO keeps clock nets out of its repairs. Release 1.0's ECO has no
  such leaf (143.96 ps).
- Release 1.0's release run gave the ECO SIGNOFF FAIL because sign-off's routing check could not run: its
  router was killed for memory while another sign-off ran on the machine. Sign-off run again on the same
  database with nothing beside it passed (31 checks), but not within the release run. The ECO's setup margin
  at ss is +0.006 ns, and the ECO of run 19's layout had +0.0003 ns.
- The post-route repair round does not split clock leaves: run 15's split leaf routed up to 0.5 ns later than
  its placement estimate and broke hold by 0.162 ns at ss (run 17 record). Run 17's layout needed no split.
- Detailed routing on a routed layout can stop on a pin without an access point (DRT-1231) on a net that the
  round did not touch, and the cause was not found (run 15's base layout stops so at one register's reset
  pin in every fresh session). The rounds list such a net and run again in a new session with its wires
  taken off (`flow/access_retry.sh`); run 15's repair round needed one retry, run 17's none and its ECO's
  second round one, as did release 1.0's ECO.
- Hold at ff on scan-shift paths is repaired by the post-route repair round on the kit's extraction, not by
  the flow's repair after global routing, whose estimate of the clock nets read run 15's tree at 1.88 ns of
  skew where extraction read 0.80: 28 endpoints at -0.023 ns before the round on run 17.
- The typical-only SRAM view stands in at every corner with a derate; SRAM timing, power and IR drop are
  estimates.
- The registered read's 900 group and select registers run on the adaptation unit's clock during captures
  and expansions as well (review item B12), an estimated 2.9 mW at tt that a gate of their own would save.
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
clock leaves lifted on the extracted arrivals (`flow/clock_balance_routed.tcl`, on main since release 1.0), hold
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
| `scripts/` | project checks that the sign-off command does not make |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, the records of runs that decided something, and `signoff.csv` (written by `signoff run --record`) |
