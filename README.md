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

![Routed layout of run 17 (the flow's final report picture of the frozen layout): SRAMs pink, the accumulator bank in the upper right](runs/17-routed-layout.png)

**Status: frozen layout signed off (SIGNOFF PASS, run 17), with the project's clock-skew check missed;
kit-update ECO SIGNOFF OPEN on 10 slew pins, with clock skew missed.** Run 17 is the first run of
`make signoff` from a clean clone with an empty build folder to both verdicts (record 17-release-run). On the
frozen layout every one of the sign-off command's 28 checks that apply passes: setup +0.246 ns at ss, hold
+0.010 ns at ff, no slew, capacitance, clock-transition or antenna violation, drc, lvs, the comparison with
the RTL, the gate-level bench, IR drop and power. The project's own checks pass on it except clock skew,
0.820 ns at ss against 0.6 ns, open in `signoff/pending`. The kit-update ECO of that layout replaced all 3,384
banned instances and keeps the SRAMs, pins and power grid exactly as frozen. On the updated kit it meets setup
(+0.006 ns at ss) and hold (+0.050 ns at ff) and passes every check of the sign-off command except
electrical, where 10 pins are over the 1.0 ns slew limit at ss (1.04 ns); that item and the ECO's clock skew
(0.837 ns at ss) are open. The hand-off views of both databases were built and read back.

**Release 1.0 candidate: dbed6c8.** It holds the flow, RTL and checks that run 17 ran (e23388d) and
differs from them only in records, documents and open-item rows. What is signed off: the frozen layout. What
stays open: clock skew on both databases and the ECO's 10 slew pins. The release run that the release asks
for, one `make signoff` on a clean checkout of this commit itself, has not been made; run 17 is its stand-in.

## Targets and measured results

Figures name the run record under `runs/` or the check that gave them, and the commit they were measured on.
"Extracted" means sign-off's SPEF. SRAM timing rests on the kit's typical-only view and is an estimate. Run 17
built the routed base layout on a644b92 and everything after it (post-route repair round, sign-off, views, ECO)
on e23388d, with the RTL of 8a9c329. The first sign-off of each database failed only on open-item rows left
from earlier runs, under which nothing failed any more. Those rows were removed (3dce9e6, 426a86f) and each
sign-off was repeated with `--record` on the same layout: SIGNOFF PASS for the frozen layout, SIGNOFF OPEN for
the ECO; `runs/signoff.csv` holds the figures of both. The ECO runs on the frozen layout with the updated kit
(met1 to met3 capacitance +12%, banned cells).

| Target | Limit | Frozen layout (run 17) | Kit-update ECO (run 17) |
|---|---|---|---|
| Setup at ss, func and shift, extracted | WNS >= 0 at 80 MHz | +0.246 ns (run 15 base: +0.143; run 13: -0.531): met | +0.006 ns at ss (on the updated kit the frozen layout read -0.398): met |
| Hold, every corner and mode, extracted | >= 0 | +0.010 ns at ff, +0.047 at tt, +0.185 at ss: met | +0.050 ns at ff, +0.084 at tt, +0.251 at ss: met |
| Slew and capacitance, extracted | the SDC's 1.0 ns and Liberty's limits | 0 pins over (worst 0.9945 ns at ss, an antenna diode pin): met | 10 pins over slew at ss (1.04 ns, `u_adapt/lane[0].correlation` inputs), no capacitance violation: missed (open) |
| SRAM data-output load, extracted | 27.56 fF less 12% (24.61 fF) | 5.25 fF worst of 224 pins (run 13: 87.2 fF): met | not run by the project's check on the ECO; sign-off's electrical check lists a data output as the worst capacitance pin at tt and ff (5.15 and 4.91 fF) |
| Clock transition at the registers | <= 150 ps at tt | 131.75 ps worst: met | 143.96 ps worst: met |
| Core clock skew, every corner and mode, extracted | <= 0.6 ns (aim 0.45) | 0.820 ns at ss, 0.483 at tt, 0.332 at ff: missed (open) | 0.837 ns at ss, 0.516 at tt, 0.356 at ff: missed (open) |
| Port clock skew (sign-off) | <= 0.5 ns func | 0.389 ns at ss: met | 0.381 ns at ss: met |
| Idle power against full load, extracted | <= 15% | 12.64% (7.43 mW idle, 58.76 mW at full load, standard cells): met | 12.36% (7.57 mW idle, 61.28 mW at full load): met |
| Hold-buffer area | < 8%, frozen aim 3.5% | 2.07% (4,019 buffers): met | 2.08%: met against 8% |
| Banned cells (kit update) | none in the ECO layout | 2,875 xor2_1 and 509 xnor2_1 (allowed before the update) | 0 of every family (3,384 replaced by xor2_2 and xnor2_2): met |
| Die area (locked goal) | <= 5,373,100 um2 | 2,761.38 x 1,945.76 um, 5,372,983 um2: met | unchanged (frozen outline) |
| Global routing | no overflow before detailed routing | 0 overflow, 6.74 m: met | - |
| Detailed routing, DRC and LVS | clean | 0 router violations, drc 3 of 3, lvs: met | 0 router violations, drc 3 of 3, lvs: met |
| Antennas | none | 0 nets: met | 0 nets: met |
| Static IR drop | <= 2% per rail | 5.04 mV worst (0.28% of 1.8 V), 38 feed points a rail; 78.09 mW at full load (tt): met | 5.10 mV worst (0.28%); 79.75 mW at full load (tt): met |
| Comparison with the RTL | every register | passes, 7 of 7: met | passes: met |
| Gate-level bench | every test passes | 24 of 24: met | 24 of 24: met |
| Converter sample rate | <= 5.05 core cycles a sample | 5.000 (`FIGURE sample_cycles`) | - |
| Update time | 46,080 / LANES + 800 cycles | 45,894 with one lane (overhead -186) | - |
| Predistorter latency | fixed, <= 16 core cycles | 13, held by an RTL assertion in every bench run (17150f5) | - |
| Size | about 38,000 cells (estimate); the size check allows 1.5 x 76,000 | 87,038 cells after synthesis (LANES = 1), 15,018 flops and latches (unit table in the plan) | - |
| Coverage | 90% lines and branches | 99.45% lines, 98.83% branches | - |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor is listed below | - |
| Scan | nine chains, flushed | 8 chains of 1,841 flops (1,842 on chain 0) on `clk_core`, 289 on `clk_conv`; flush passes (1,922 shift cycles) | flush passes (1,922 shift cycles) |
| Four-state reset | no control output unknown | all known | all known |

Known weaknesses:

- Clock skew misses its limit on the frozen layout (0.820 ns at ss against 0.6). The padded tree reads 0.689 ns
  at ss after the tree on placement parasitics and 0.820 ns on sign-off's extracted nets (run 17). A tree
  built from a trunk and tapped branches to one latency (run 14 record) brought insertion delay at ss from 10.5
  to about 6.4 ns but read 1.026 ns of skew after the tree, so it was not adopted. The late end is the
  adaptation unit's gated bank branch; a third attempt (that branch shortened, or the early leaves delayed
  after routing) has not been made (run 17 record).
- The kit-update ECO leaves 10 pins over the slew limit at ss (1.04 ns against 1.0, inputs in
  `u_adapt/lane[0].correlation`). Its second round repaired the nets that its extraction found over a limit to
  20% under it on their placement estimate, which read low; the frozen flow's repair round aims 40% under for
  such nets, and the ECO's round does not yet. The ECO's setup margin at ss is +0.006 ns.
- The post-route repair round does not split clock leaves: run 15's split leaf routed up to 0.5 ns later than
  its placement estimate and broke hold by 0.162 ns at ss (run 17 record). Run 17's layout needed no split.
- Detailed routing on a routed layout can stop on a pin without an access point (DRT-1231) on a net that the
  round did not touch, and the cause was not found (run 15's base layout stops so at one register's reset
  pin in every fresh session). The rounds list such a net and run again in a new session with its wires
  taken off (`flow/access_retry.sh`); run 15's repair round needed one retry, run 17's none and its ECO's
  second round one.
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
post-route repair round (`flow/post_route_repair.tcl`: clock leaves over 0.225 ns at ss sized up, hold
repair, slew and capacitance repair on the violating nets only, every antenna net repaired) into the flow
variant `frozen`, with its GDS. A round that stops on a pin without an access point runs again in a new
session (`flow/access_retry.sh`). `make layout` does both. `make signoff` builds it, runs `signoff run
signoff/moire_tx.toml` with every check in `func` and `shift` at the slow, typical and fast corners, then the
project's own checks on the frozen database with the sign-off run's extracted parasitics: floorplan and
utilization, scan flush, four-state reset, clock skew and clock-path slew at every corner and mode, idle
power, hold-buffer area against the frozen aim, and every SRAM data-output load against its limit less 12%.
It then builds the kit-update ECO from the frozen layout (`make eco`: `eco/kit_update.py` writes the updated
kit, `eco/eco.tcl` replaces the banned cells, repairs and reroutes) and signs it off with
`signoff/moire_tx_eco.toml` and the project's checks, banned cells and the frozen SRAMs and grid among them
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
