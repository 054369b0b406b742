# Moire-DPD transmit baseband

`moire_tx` is the S1G (802.11ah) 1 MHz/2 MHz transmit baseband of a HaLow access-point SoC, with
memory-polynomial predistortion. It maps coded bits from the PHY encoder onto 32- or 64-point OFDM symbols,
shapes and interpolates them to 16 Msps, predistorts them with four memory taps read from SRAM tables and
hands 12-bit samples to the DAC. An adaptation engine captures the predistorter output and the observation
receiver's feedback and accumulates the indirect-learning normal equations for host firmware. The block is
one flat level on sky130hd with seven SRAM macros, `clk_core` at 80 MHz and `clk_conv` at 16 MHz. The
specification (Moire-DPD transmit baseband), the interface, the design review and the integration notes are
in `doc/`.

![Routed frozen layout of run 21, release 1.1: SRAMs pink, the accumulator bank in the upper right](runs/21-routed-layout.png)

## Status

Release 1.1 (abb9182) is the delivered release, and it stays buildable from that commit. Its release run
(run 21) was one `make signoff SIGNOFF_ARGS=--record` on a clean checkout at eight threads. It closed both
databases:

- Frozen layout: SIGNOFF PASS moire_tx (29 checks, locked limits compared), and every project check passes.
- Kit-update ECO: SIGNOFF PASS moire_tx_eco (30 checks, locked limits compared), and every project check
  passes, with no banned cell left.
- The hand-off views of both databases were built and read back.

Release 1.2 is under way and has not been signed off. It keeps every target of release 1.1 and adds the
clock-tree and power targets marked "release 1.2" below. Done so far:

- RTL: one gate level (the bank's word gates and the delay-line gate take the free clock with the engine
  enable in their own) and a gate of its own for the lane read's 900 registers (review item B12); the locked
  bench passes bit-exact.
- The tree is built to one latency (specification, Clock tree; record 23): no delay buffers from the builder,
  regions with a gate clone or root each, gates at their registers, leaves from `clkbuf_8`, at most two pads in
  series, at most 20 clock buffers after routing. At the tree stage on placement parasitics run 24 (the
  frozen RTL) reads 4.60 to 5.11 ns at ss (release 1.1: 7.99 to 8.73 ns); run 23's routed base layout reads
  4.00 to 4.69 ns on the kit's extraction.
- RTL: gates of their own on the read engine, the parser's held fields and the control of the mapper, shaper
  and IFFT, which stop in idle (906 free clk_core registers down to 160), for the idle-power limit.
- Project checks for the new targets: insertion delay in the clock-skew check, and clock cells added after
  routing; power goals in the sign-off configurations.

`tb/pending`, the list of open items locked beside the testbench, is empty for the release run of release
1.2: every target there is expected to pass, run 23's trial sign-off having met the power goals.

## Targets and measured results

Figures are at ss on sign-off's extraction unless the row says otherwise. Both release 1.1 columns come from
run 21 on abb9182 (record 21-release-1.1). The ECO runs on the frozen layout with the updated kit (met1 to
met3 capacitance raised 12%, banned cells). SRAM timing rests on the kit's typical-only view and is an
estimate. A dash marks a target that is not measured on that database.

| Target (the specification's limit) | Release 1.2 frozen | Release 1.2 ECO | Release 1.1 frozen (run 21) | Release 1.1 ECO (run 21) |
|---|---|---|---|---|
| Sign-off verdict: SIGNOFF PASS | not yet run | not yet run | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Setup, func and shift: WNS >= 0, ECO aim +0.05 ns | not yet run | not yet run | +0.227 ns | +0.003 ns, under the aim |
| Hold, every corner and mode: >= 0 | not yet run | not yet run | +0.005 ns at ff | +0.050 ns at ff |
| Slew and capacitance: the SDC's 1.0 ns and Liberty's limits | not yet run | not yet run | 0 pins over | 0 pins over |
| SRAM data-output load: 27.56 fF less 12% | not yet run | not yet run | 5.25 fF | 5.40 fF |
| Clock transition at the registers: <= 150 ps at tt | not yet run | not yet run | 131.89 ps | 143.94 ps |
| clk_core insertion delay over every register and SRAM clock pin: <= 5.0 ns (release 1.2) | not yet run | not yet run | 8.12 to 8.57 ns: missed | 8.25 to 8.76 ns: missed |
| clk_core skew, every corner and mode: <= 0.6 ns, aim 0.45 | not yet run | not yet run | 0.453 ns | 0.506 ns |
| Port clock skew, func: <= 0.5 ns | not yet run | not yet run | 0.178 ns | 0.195 ns |
| Clock-network power, tt, full load: <= 16.0 mW frozen (release 1.2) | not yet run | - | 24.99 mW: missed | 25.64 mW |
| Block power, tt, full load: <= 74.0 mW frozen, <= 76.0 mW ECO (release 1.2) | not yet run | not yet run | 82.84 mW: missed | 84.53 mW: missed |
| Standard-cell idle power against full load, tt: <= 15% | not yet run | not yet run | 13.18% | 12.91% |
| Hold-buffer area: < 8% of cell area, frozen aim 3.5% | not yet run | not yet run | 2.03% | 2.03% |
| Clock buffers added after routing: <= 20, each listed (release 1.2) | not yet run | not yet run | 874: missed | 874 from the frozen layout, none added |
| Banned cells: none in the ECO layout | - | not yet run | 3,384 (allowed before the update) | 0 |
| Die area (locked goal): <= 5,373,100 um2 | not yet run | not yet run | 5,372,983 um2 | as frozen |
| Global routing: no overflow | not yet run | - | 0 | - |
| Detailed routing, DRC and LVS: clean | not yet run | not yet run | clean | clean |
| Antennas: none | not yet run | not yet run | 0 nets | 0 nets |
| Static IR drop: <= 2% per rail | not yet run | not yet run | 5.49 mV (0.31%) | 5.54 mV (0.31%) |
| Comparison with the RTL: every register | not yet run | not yet run | 7 of 7 | 7 of 7 |
| Gate-level bench: every test passes | not yet run | not yet run | 24 of 24 | 24 of 24 |
| Converter sample rate: <= 5.05 core cycles | not yet run | - | 5.000 | - |
| Update time: 46,080 / LANES + 800 cycles | not yet run | - | 45,894 (one lane) | - |
| Predistorter latency: fixed, <= 16 core cycles | not yet run | - | 13 (bench assertion) | - |
| Size: about 38,000 cells (estimate), size check 1.5 x 76,000 | not yet run | - | 87,038 cells, 15,018 flops and latches | - |
| Coverage: 90% of lines and branches | not yet run | - | 99.45%, 98.83% | - |
| Mutants: 85% of 30, 70% of 20 in control | not yet run | - | 100%, 95% (one survivor) | - |
| Scan: nine chains, every chain flushed | not yet run | not yet run | 9 chains in 1,922 shift cycles | as frozen |
| Four-state reset: no control output unknown | not yet run | not yet run | all known | all known |

## Known misses

Each is described in the integration notes (Moire-DPD integration notes, Known misses and estimates) or in
the run record named. Release 1.1's layouts:

- The post-route clock balance adds 874 buffers, which raise clock power from 20.24 to 24.99 mW (record 21).
- The clk_core insertion delay is 8.12 to 8.57 ns at ss, behind long chains of clock pads.
- Hold at ff is closed by the post-route round on extraction, not at global route (record 21).
- The ECO's setup margin at ss is +0.003 ns.

Release 1.2, not yet signed off (record 23; design review, Clock tree built to one latency):

- The tree stage leaves 0.50 ns of skew at ss on placement (run 24) against its 0.35 ns aim; on run 23's
  extraction the routed tree read 0.683 ns before the post-route round's 20 lifts and 0.567 ns after them.
- The tree stage puts about 1,000 pads in, which cost clock power; a short branch is lifted leaf by leaf
  after routing, where one buffer at its gate would do.
- Run 23's frozen layout, signed off as a trial before the free-register gates: 71.58 mW (clock network
  14.84 mW), insertion 4.11 to 4.69 ns and skew 0.580 ns at ss on extraction, setup +0.372 ns, hold +0.014 ns;
  it failed idle power (18.02% of full load), one antenna net, and its record against release 1.1 (record 23).
- Review items C1 to C4, C7, C8, C10, C12, C13 and F6 stand open until the release run measures them.

Both releases:

- The post-route round does not split clock leaves, so a clkbuf_16 leaf over its aim has no remedy (records 17 and 19).
- The cause of DRT-1231 on untouched nets is unknown, and such a round is run again (records 15 and 17).
- The clock-skew check's test on bad inputs is not in CI (record 21).
- SRAM timing, power and IR drop rest on a typical-only view and are estimates.
- In release 1.1 one mutant survived (`product_valid` stuck at 1 in the IFFT); on release 1.2's RTL it is proved equivalent.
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
