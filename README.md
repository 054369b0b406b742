# Moire-DPD transmit baseband

`moire_tx` is the S1G (802.11ah) 1 MHz/2 MHz transmit baseband of a HaLow access-point SoC, with
memory-polynomial predistortion. It maps coded bits from the PHY encoder onto 32- or 64-point OFDM symbols,
shapes and interpolates them to 16 Msps, predistorts them with four memory taps read from SRAM tables and
hands 12-bit samples to the DAC. An adaptation engine captures the predistorter output and the observation
receiver's feedback and accumulates the indirect-learning normal equations for host firmware. The block is
one flat level on sky130hd with seven SRAM macros, `clk_core` at 80 MHz and `clk_conv` at 16 MHz. The
specification (Moire-DPD transmit baseband), the interface, the design review and the integration notes are
in `doc/`.

![Routed frozen layout of run 25, release 1.2: SRAMs pink, the accumulator bank in the upper right](runs/25-routed-layout.png)

## Status

Release 1.2 (69f1aa2) is the delivered release. Its release run (run 25, record 25-release-1.2) was one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout at twelve threads, alone on the machine but for a CI
run beside its last steps (the ECO's project checks and views). It closed both databases:

- Frozen layout: SIGNOFF PASS moire_tx (29 checks, locked limits compared), and every project check passes.
- Kit-update ECO: SIGNOFF PASS moire_tx_eco (30 checks, locked limits compared), and every project check
  passes, with no banned cell left.
- The hand-off views of both databases were built and read back.

Release 1.1 (abb9182) stays buildable from that commit. Release 1.2 keeps every target of release 1.1 and adds
the clock-tree and power targets marked "release 1.2" below:

- RTL (frozen at 0d1b023): one gate level (the bank's word gates and the delay-line gate take the free clock
  with the engine enable in their own), a gate of its own for the lane read's 900 registers (review item
  B12), and gates on the read engine, the parser's held fields and the control of the mapper, shaper and IFFT
  (906 free clk_core registers down to 160); the locked bench passes bit-exact.
- The tree is built to one latency (specification, Clock tree; records 23 and 25): no delay buffers from the
  builder, regions with a gate clone or root each, gates at their registers, leaves from `clkbuf_8`, at most
  two pads in series, and after routing one resize and 20 buffers on whole short subtrees. clk_core reaches
  every register and SRAM clock pin 4.29 to 4.84 ns after the port at ss (release 1.1: 8.12 to 8.57 ns).
- Clock-network power at full load fell from 24.99 to 13.93 mW and the block's from 82.84 to 69.13 mW; idle is
  9.96% of full load.
- Project checks for the new targets: insertion delay in the clock-skew check, and clock cells added after
  routing; power goals in the sign-off configurations. `tb/pending`, the list of open items locked beside the
  testbench, is empty.

## Targets and measured results

Figures are at ss on sign-off's extraction unless the row says otherwise. Both release 1.2 columns come from
run 25 on 69f1aa2 (record 25-release-1.2), both release 1.1 columns from run 21 on abb9182 (record
21-release-1.1). The ECO runs on the frozen layout with the updated kit (met1 to
met3 capacitance raised 12%, banned cells). SRAM timing rests on the kit's typical-only view and is an
estimate. A dash marks a target that is not measured on that database.

| Target (the specification's limit) | Release 1.2 frozen | Release 1.2 ECO | Release 1.1 frozen (run 21) | Release 1.1 ECO (run 21) |
|---|---|---|---|---|
| Sign-off verdict: SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Setup, func and shift: WNS >= 0, ECO aim +0.05 ns | +0.565 ns | +0.069 ns | +0.227 ns | +0.003 ns, under the aim |
| Hold, every corner and mode: >= 0 | +0.015 ns at ff | +0.052 ns at ff | +0.005 ns at ff | +0.050 ns at ff |
| Slew and capacitance: the SDC's 1.0 ns and Liberty's limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| SRAM data-output load: 27.56 fF less 12% | 5.71 fF | 5.92 fF | 5.25 fF | 5.40 fF |
| Clock transition at the registers: <= 150 ps at tt | 135.93 ps | 147.38 ps | 131.89 ps | 143.94 ps |
| clk_core insertion delay over every register and SRAM clock pin: <= 5.0 ns (release 1.2) | 4.289 to 4.844 ns | 4.451 to 4.998 ns | 8.12 to 8.57 ns: missed | 8.25 to 8.76 ns: missed |
| clk_core skew, every corner and mode: <= 0.6 ns, aim 0.45 | 0.490 ns, over the aim | 0.527 ns | 0.453 ns | 0.506 ns |
| Port clock skew, func: <= 0.5 ns | 0.211 ns | 0.236 ns | 0.178 ns | 0.195 ns |
| Clock-network power, tt, full load: <= 16.0 mW frozen (release 1.2) | 13.93 mW | - | 24.99 mW: missed | 25.64 mW |
| Block power, tt, full load: <= 74.0 mW frozen, <= 76.0 mW ECO (release 1.2) | 69.13 mW | 70.67 mW | 82.84 mW: missed | 84.53 mW: missed |
| Standard-cell idle power against full load, tt: <= 15% | 9.96% | 9.76% | 13.18% | 12.91% |
| Hold-buffer area: < 8% of cell area, frozen aim 3.5% | 0.09% | 0.11% | 2.03% | 2.03% |
| Clock buffers added after routing: <= 20, each listed (release 1.2) | 20, one leaf resized | 0 added to the frozen layout | 874: missed | 874 from the frozen layout, none added |
| Banned cells: none in the ECO layout | - | 0 (3,439 replaced) | 3,384 (allowed before the update) | 0 |
| Die area (locked goal): <= 5,373,100 um2 | 5,372,983 um2 | as frozen | 5,372,983 um2 | as frozen |
| Global routing: no overflow | 0 (6.73 m) | - | 0 | - |
| Detailed routing, DRC and LVS: clean | clean | clean | clean | clean |
| Antennas: none | 0 nets | 0 nets | 0 nets | 0 nets |
| Static IR drop: <= 2% per rail | 4.32 mV (0.24%) | 4.36 mV (0.24%) | 5.49 mV (0.31%) | 5.54 mV (0.31%) |
| Comparison with the RTL: every register | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Gate-level bench: every test passes | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Converter sample rate: <= 5.05 core cycles | 5.000 | - | 5.000 | - |
| Update time: 46,080 / LANES + 800 cycles | 45,894 (one lane) | - | 45,894 (one lane) | - |
| Predistorter latency: fixed, <= 16 core cycles | 13 (bench assertion) | - | 13 (bench assertion) | - |
| Size: about 38,000 cells (estimate), size check 1.5 x 76,000 | 87,310 cells, 15,021 registers | - | 87,038 cells, 15,018 flops and latches | - |
| Coverage: 90% of lines and branches | 99.56%, 99.04% | - | 99.45%, 98.83% | - |
| Mutants: 85% of 30, 70% of 20 in control | 100%, 100% | - | 100%, 95% (one survivor) | - |
| Scan: nine chains, every chain flushed | 9 chains in 1,922 shift cycles | 9 chains in 1,922 shift cycles | 9 chains in 1,922 shift cycles | as frozen |
| Four-state reset: no control output unknown | all known | all known | all known | all known |

## Known misses

Each is described in the integration notes (Moire-DPD integration notes, Known misses and estimates), the
design review or the run record named. Release 1.2:

- clk_core skew at ss is 0.490 ns on the frozen layout and 0.527 ns on the ECO: within the 0.6 ns limit, over
  the 0.45 ns aim. The post-route round stopped at its 20 buffers with 104 short leaves left (record 25).
- The tree stage puts 1,054 pads in, and its skew on placement is 0.502 ns against its 0.35 ns aim (record 23).
- Review items still open: C1 (the skew aim), C7 (the SRAM checks' margin is not stated) and C12 (no
  current-density check on the clock trunk).
- On the ECO, clk_core's latest sink is 4.998 ns after the port at ss, 2 ps inside the 5.0 ns limit, and
  the clock transition at the registers 147.38 ps at tt against 150 ps (record 25).
Release 1.1's misses (874 lift buffers, 8.1 to 8.6 ns of insertion delay, hold at ff closed only after
routing, the ECO's +0.003 ns of setup) are closed in release 1.2 (record 25). Both releases:

- The post-route round does not split clock leaves, so a clkbuf_16 leaf over its aim has no remedy (records 17 and 19).
- The cause of DRT-1231 on untouched nets is unknown, and such a round is run again (records 15 and 17).
- The clock-skew check's test on bad inputs is not in CI (record 21).
- SRAM timing, power and IR drop rest on a typical-only view and are estimates.
- The cell count is 2.3 times the specification's estimate of 38,000.

## Test command

```
make ci
```

CI (`.ci/run`) installs make, Python and pytest where they are missing, checks the other tools and runs this
command. It runs the model self-test, the kit update's and the routing retry's tests on bad inputs, and
`signoff run signoff/moire_tx.toml --only lock,design,bench,coverage,mutants`. Beside them it runs the flow
through detailed placement, `signoff run --early` on the placed database, the floorplan and scan check, the
scan flush of every chain, the four-state reset simulation and the SRAM data-output loads, the last four each
with its test on a bad input.

## Building

Every generated file goes to `build/`, which is never committed. The flow runs at a pinned twelve threads
(`NUM_CORES`; eight up to release 1.1), since its results repeat exactly only at a fixed count.

| Command | Result |
|---|---|
| `make layout` | the frozen layout in `build/flow`: `make routed` (synthesis to detailed routing, with the project's global-route stage), then `make repair` (both corners extracted, then the post-route repair round into the `frozen` variant, with its GDS) |
| `make signoff` | `make layout`, `signoff run signoff/moire_tx.toml` with the project's checks, the frozen views, `make eco`, `make eco-signoff` and the ECO's views; every step runs after a miss, and the target fails if any did |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing `runs/signoff.csv` |
| `make eco` | the updated kit (`eco/kit_update.py`) and the ECO on the frozen layout, in `build/eco` |
| `make eco-signoff` | `signoff run signoff/moire_tx_eco.toml` and the project's checks on the ECO database |
| `make views`, `make views-eco` | the hand-off views of each database (GDS, LEF, Liberty, netlist, SPEF, SDC), read back |
| `make project-checks`, `make eco-checks` | the project's checks alone, on the frozen or the ECO database |
| `make place`, `make early` | the flow through detailed placement, and `signoff run --early` on it |
| `make report-cts`, `make report-grt` | timing and clock-branch reports after the tree and after global routing |
| `make pin-table` | the integration notes' pin table, from the database |

Plain `make` writes only the run-time copies of the SRAM views in `build/kit`. `POST_ROUTE_REPAIR` (hold or
full) chooses the post-route round's repairs, and `ECO_REPAIR` (full or hold) the ECO's.

Analyses run by hand: the global-route estimate against extraction (record 21), the clock-network power
estimate on placement parasitics with sign-off's workload activity (record 23), and the clock gates' enable
slack after the tree.

```
STAGE_DB=DB PARASITICS=global_routing|spef [SPEF_SLOW=FILE SPEF_FAST=FILE] [ENDPOINTS="PIN ..."] [COUNT=N] \
    openroad -no_init -exit scripts/hold_compare.tcl
STAGE_DB=DB PARASITICS=global_routing|spef [SPEF=FILE] OUT=FILE openroad -no_init -exit scripts/clock_net_compare.tcl
scripts/clock_net_compare.py ESTIMATE_TABLE EXTRACTED_TABLE
STAGE_DB=DB [SIGNOFF_DIR=build/signoff/moire_tx] [IDLE=1] openroad -no_init -exit scripts/clock_power_estimate.tcl
STAGE_DB=DB openroad -no_init -exit scripts/gate_enable_slack.tcl
```

## RTL freeze

The RTL of release 1.2 is frozen at commit 0d1b023. Its changes since release 1.1 (8a9c329) are one gate level
(run 21's clock report), a gate of its own for the lane read's registers (review item B12) and gates on the
free registers of the read engine, the parser, the mapper, the shaper and the IFFT (the idle-power limit
against release 1.2's lower full load). From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only its SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130 kit in `$PDK_ROOT` (sky130_fd_sc_hd,
  sky130_sram_macros).
- OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, and Python 3 with NumPy and pytest. The views'
  read-back imports KLayout's Python module from `$PYTHON_EXE`.
