# Moire-DPD transmit baseband

`moire_tx` is the S1G (802.11ah) 1 MHz/2 MHz transmit baseband of a HaLow access-point SoC, with
memory-polynomial predistortion. It maps coded bits from the PHY encoder onto 32- or 64-point OFDM symbols,
shapes and interpolates them to 16 Msps, predistorts them with four memory taps read from SRAM tables and
hands 12-bit samples to the DAC. An adaptation engine captures the predistorter output and the observation
receiver's feedback and accumulates the indirect-learning normal equations for host firmware. The block is
one flat level on sky130hd with seven SRAM macros, `clk_core` at 80 MHz and `clk_conv` at 16 MHz. The
specification (Moire-DPD transmit baseband), the interface, the design review and the integration notes are
in `doc/`.

![Frozen layout of release 1.4 (run 37) with the spare islands outlined: SRAMs blue, core scan flops yellow, converter flops pink](runs/37-frozen-layout.png)

## Status

Release 1.4 is the delivered release: release 1.3's flow with the RTL of 17390cf, the post-route round's
antenna passes of fea537a and the ECO's third round of 2a4f653. Its release run is run 39: one `make signoff
SIGNOFF_ARGS=--record` on a clean clone of 1850a33 with an empty build folder, at twelve threads, from the RTL
to both GDS files in 4 h 33 min: SIGNOFF PASS for the frozen layout (moire_tx, 29 checks) and for the
kit-update ECO (moire_tx_eco, 30 checks), every project check passing on both databases, both sets of views
read back (record 39-release-run). Every figure of run 39 is the one that runs 37 and 38 gave, which first
made release 1.4's frozen layout (`make layout` and its sign-off at 17390cf) and its ECO (the third round at
2a4f653, record 38-release-1.4), and `runs/signoff.csv`, written by run 39, is unchanged from theirs.

The RTL of 17390cf mends six function bugs of release 1.3's RTL (0d1b023), each with a unit test that fails
before the mend and passes after it (`make unit`): two aborts a few core cycles apart were lost in the
converter crossing, an abort flushed the tail of the complete PPDU ahead of it, a converter reset in a PPDU's
last ten samples went unreported, a capture still taking feedback survived a converter reset and held a
correlation, a read left the queue before it was sent (all five mended at 2278040), and a converter reset or
FIFO fault that stopped a PPDU in its tail and the PPDU accepted behind it counted one in `ABORTS` (17390cf).
The post-route round ends with a pass of the project's own diodes beside each pin that still breaks an
antenna rule (record 36). The ECO's third round repairs what the second round's routing takes back (run 37's
second round read +0.061 ns before routing, sign-off -0.0016 ns after it).

Release 1.3 (7a6ecaa, run 34, record 34-release-1.3) stays buildable from that commit and holds the RTL of
0d1b023; release 1.2 (69f1aa2, run 25) from its own. Release 1.3 added to release 1.2:

- Spare cells for metal-only changes (specification, Spare cells): 179 islands of 23 cells each (logic gates of
  drive 2, hold buffers, a clock buffer, two reset flops, two diodes, two tie cells) on a 140 um lattice over
  the whole standard-cell area, placed and fixed before global placement, tied off and off the scan chains, so
  that every standard cell outside the SRAM channels lies within 150 um of an island. The spare check
  (`scripts/spare_check.sh`) holds every layout to the list, and the ECO to the frozen layout's spares. The
  table of every spare is in the integration notes.
- A current-density check (`scripts/current_density.sh`) on both databases: supply wires and vias with
  sign-off's IR currents, and clock nets and the 200 busiest signal nets with their switched charge, against
  the technology LEF's DC and RMS limits. The kit update's LEF carries the kit's cut resistances.
- The SRAMs' setup checks derated by 2.6 at every corner; their hold margin is stated in the specification.
- A tree stage that aims at the ECO's margins (latest sink at most 4.95 ns at ss, clock transition at most
  145 ps at tt), with the kit update's cost taken from run 25 (record 26).
- The ECO's setup repair on extracted parasitics (record 31), and the tie cells' padding in the router's
  antenna loop (record 30).
- The clock-skew check's test on bad inputs runs in CI, on the tree stage's database.
- A scripted metal-only change with spares alone (`make spare-rehearsal`, record 32), and a list of used
  spares that the spare check leaves out of its tie-off item (`--used`).

`tb/pending` is empty. What stays weak is under Known misses below.

## Targets and measured results

Figures are at ss on sign-off's extraction unless the row says otherwise. Release 1.4's columns come from its
release run, run 39 on 1850a33 (record 39-release-run), whose figures are those of run 37 (frozen, 17390cf) and
run 38 (ECO, 2a4f653; record 38-release-1.4); release 1.3's from its release run, run 34 on 7a6ecaa (record
34-release-1.3). The ECO runs on the frozen layout with the updated
kit (met1 to met3 capacitance raised 12%, banned cells). SRAM timing rests on the kit's typical-only view and
is an estimate.

| Target (the specification's limit) | Release 1.4 frozen (runs 39 and 37) | Release 1.4 ECO (runs 39 and 38) | Release 1.3 frozen (run 34) | Release 1.3 ECO (run 34) |
|---|---|---|---|---|
| Sign-off verdict and every project check | SIGNOFF PASS, 29 checks; every project check passes | SIGNOFF PASS, 30 checks; every project check passes | SIGNOFF PASS, 29 checks; every project check passes | SIGNOFF PASS, 30 checks; every project check passes |
| Spare cells: the specification's count and mix, reach, none banned, none changed by the ECO | 179 islands, 4,117 cells (36,058 um2, 14.7 nW at tt), none banned, worst cell 143.6 um from an island (548.6 um in the channels) | all 4,117 spares unchanged from the frozen layout, none banned; worst cell 143.6 um | 179 islands, 4,117 cells, worst cell 143.5 um (547.3 um in the channels) | all 4,117 spares unchanged |
| Current density: supply, clock and top 200 signal nets, worst ratio <= 1.0 | 0.892 / 0.707 / 0.222 | 0.907 / 0.732 / 0.235 | 0.889 / 0.718 / 0.238 | 0.904 / 0.737 / 0.283 |
| SRAM setup and hold: derated or margin stated, slack >= 0 | setup derated by 2.6, hold margin stated; worst SRAM input +7.535 ns setup at ss, +0.162 ns hold at ff | +7.278 ns setup, +0.160 ns hold | +7.568 ns setup, +0.177 ns hold | +7.339 ns setup, +0.180 ns hold |
| clk_core insertion delay at ss: <= 5.0 ns, ECO <= 4.95 ns | 4.098 to 4.538 ns | 4.219 to 4.691 ns | 4.109 to 4.656 ns | 4.271 to 4.807 ns |
| Clock transition at the registers, tt: <= 150 ps, ECO <= 145 ps | 114.63 ps | 122.64 ps | 128.89 ps | 140.87 ps |
| clk_core skew, every corner and mode: <= 0.6 ns, aim 0.45 | 0.440 ns (sign-off 0.419) | 0.472 ns, over the aim (sign-off 0.450) | 0.448 ns (sign-off 0.427) | 0.474 ns, over the aim (sign-off 0.451) |
| Clock-network power, tt, full load: <= 16.0 mW | 13.29 mW | - | 13.18 mW | - |
| Block power, tt, full load: <= 74.0 mW frozen, <= 76.0 mW ECO | 68.54 mW | 70.07 mW | 68.38 mW | 69.90 mW |
| Standard-cell idle power against full load: <= 15% | 9.38% | 9.20% | 9.09% | 8.90% |
| Hold-buffer area: < 8% of cell area | 0.06% | 0.08% | 0.04% | 0.04% |
| Clock buffers added after routing: <= 20, each listed | 20 | 0 more | 20 | 0 more |
| Setup, func and shift: >= 0, ECO toward +0.05 ns | +0.505 ns | +0.059 ns | +0.314 ns | +0.059 ns |
| Hold, every corner: >= 0 | +0.012 ns at ff | +0.050 ns at ff | +0.020 ns at ff | +0.055 ns at ff |
| Global routing: no overflow; detailed routing, DRC and LVS clean | 0 overflow (6.78 m), clean | clean | 0 overflow (6.78 m), clean | clean |
| Static IR drop: <= 2% per rail | 4.36 mV | 4.53 mV | 4.43 mV | 4.60 mV |
| Die area (locked goal): <= 5,373,100 um2 | 5,372,983 um2 | as frozen | 5,372,983 um2 | as frozen |
| Hand-off views, read back | 144 port bits | 144 port bits | 144 port bits | 144 port bits |
| Bench, coverage and mutants (locked bench) | pass; 99.57% / 98.94%; 96.67% / 100% (one survivor, Known misses) | - | pass; 99.56% / 99.04%; 100% / 100% | - |

## Known misses

- clk_core skew at ss is 0.472 ns on the ECO database (sign-off's 0.450 ns), over the 0.45 ns aim and within
  the 0.6 ns limit (0.440 ns on the frozen layout). The post-route round stops at its 20 lifts with 53 short
  leaves left (record 37), and the updated kit adds 0.153 ns to the latest sink.
- One mutant of sign-off's draw survives the locked bench on release 1.4's RTL: `abort_toggle` stuck at 0 in
  its update in the converter FIFO (96.67% of all mutants caught, 100% of the control set, against 85% and
  70%). The project's `crossing_tb` fails on that change at all twelve converter phases (record 35); the
  locked bench passes with the flush gone, and it is not changed.
- The ECO's repair reads its own extraction of the routed layout, which agreed with sign-off within 2 ps in
  run 38, but a round's resizes are routed after its timing is read: the third round exists because run
  37's second round lost 0.063 ns to that routing. A layout whose third round still misses needs another.
- The metal-only rehearsal (record 32) ran on run 29's and run 30's frozen layouts with the flow's extraction.
  Sign-off was not run on the changed layouts, the new flag's function was not simulated, and only the new
  flop's paths were timed. On run 29's layout the new clock stub broke met3's antenna ratio at the island's
  `clkbuf_4` on its first route and took one of the island's two diodes. Sign-off's frozen check on base
  layers for such a change is not set up yet (design review P3 and P7).
- The clock-skew check's test on bad inputs runs in CI on the tree stage's database, whose intact tree reads
  over the limits on placement parasitics, so there it shows only that the damaged items are caught.
- The current-density check takes each SRAM's current at one node of its ring, as sign-off's IR analysis
  does, and checks only the 200 signal nets that switch the most charge.
- The ECO's insertion-delay margin (4.95 ns) and clock-transition margin (145 ps) are release targets read
  from the figures; the clock-skew check and sign-off hold the ECO to the specification's 5.0 ns and 150 ps.
- Every release: the post-route round does not split clock leaves (records 17 and 19); the cause of DRT-1231
  on untouched nets is unknown, and such a round is run again (records 15, 17, 27 and 31); SRAM timing, power
  and IR drop rest on a typical-only view; the cell count is 2.3 times the specification's estimate of 38,000.

## Test command

```
make ci
```

CI (`.ci/run`) installs make, Python and pytest where they are missing, checks the other tools and runs this
command. It runs the model self-test, the unit testbenches (`make unit`, among them the top-level test of
aborts, converter resets, capture cancels and the read queue at one and four lanes), the kit update's and the
routing retry's tests on bad inputs, and
`signoff run signoff/moire_tx.toml --only lock,design,bench,coverage,mutants`. Beside them it runs the flow
through detailed placement, `signoff run --early` on the placed database, the floorplan and scan check, the
scan flush of every chain, the four-state reset simulation, the SRAM data-output loads and the spare check,
the last five each with its test on a bad input, and then the tree stage with the clock-skew check's test on
a bad input. The current-density check's test on bad inputs needs a routed database and runs in `make
signoff`.

## Building

Every generated file goes to `build/`, which is never committed. The flow runs at a pinned twelve threads
(`NUM_CORES`; eight up to release 1.1), since its results repeat exactly only at a fixed count.

| Command | Result |
|---|---|
| `make layout` | the frozen layout in `build/flow`: `make routed` (synthesis to detailed routing, with the project's global-route stage), then `make repair` (both corners extracted, then the post-route repair round into the `frozen` variant, with its GDS) |
| `make signoff` | `make layout`, `signoff run signoff/moire_tx.toml` with the project's checks, the frozen views, `make eco`, `make eco-signoff` and the ECO's views; every step runs after a miss, and the target fails if any did |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing `runs/signoff.csv` |
| `make eco` | the updated kit (`eco/kit_update.py`) and the ECO on the frozen layout in three rounds, in `build/eco` |
| `make eco-last-round` | the ECO's third round, its report and GDS again, on the second round's database in `build/eco` |
| `make eco-signoff` | `signoff run signoff/moire_tx_eco.toml` and the project's checks on the ECO database |
| `make views`, `make views-eco` | the hand-off views of each database (GDS, LEF, Liberty, netlist, SPEF, SDC), read back |
| `make project-checks`, `make eco-checks` | the project's checks alone, on the frozen or the ECO database |
| `make place`, `make early` | the flow through detailed placement, and `signoff run --early` on it |
| `make report-cts`, `make report-grt` | timing and clock-branch reports after the tree and after global routing |
| `make pin-table` | the integration notes' pin table, from the database |
| `make spare-table`, `make spare-check` | the integration notes' spare table from a database, and the spare check on the placed database |
| `make spare-islands` | the island list `flow/spare_islands.txt` again, from `ISLAND_SOURCE_DB` (release 1.2's placement made the committed list) |
| `make unit` | every unit testbench in `tests/unit`, the top-level test of aborts, converter resets, captures and the read queue among them |
| `make spare-rehearsal` | the metal-only change with one island's spares on a frozen layout (record 32 ran it at 322057f and c366160, on run 29's and run 30's layouts; it is not part of the build or CI) |
| `make cts`, `make test-clock-skew` | the flow through the tree stage, and the clock-skew check's test on bad inputs on it |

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

The RTL of release 1.4 is frozen at commit 17390cf. It changes the RTL of releases 1.2 and 1.3 (0d1b023) for
the six function bugs under Status, at 2278040 for five and at 17390cf for the sixth, each named with its cause
in its commit's message. The changes of 0d1b023 since release 1.1 (8a9c329) are one gate level (run 21's clock
report), a gate of its own for the lane read's registers (review item B12) and gates on the free registers of
the read engine, the parser, the mapper, the shaper and the IFFT (the idle-power limit against release 1.2's
lower full load). From here an RTL change needs a reason from a report, a review or a failing test, named in
its commit.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only its SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, and the sky130 kit in `$PDK_ROOT` (sky130_fd_sc_hd,
  sky130_sram_macros).
- OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, and Python 3 with NumPy and pytest. The views'
  read-back imports KLayout's Python module from `$PYTHON_EXE`.
