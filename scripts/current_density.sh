#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "CURRENT DENSITY FAIL: $*" >&2
    exit 2
}

signal_nets=200
listed=10
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
fast_corner=ff_n40C_1v95

[ $# -eq 3 ] || fail "usage: scripts/current_density.sh DATABASE SIGNOFF_OUT TECH_LEF (sign-off's output folder of that database)"
database=$1
signoff_out=$2
tech_lef=$3
[ -f "$database" ] || fail "no database at $database"
[ -d "$signoff_out" ] || fail "no sign-off output at $signoff_out"
[ -f "$tech_lef" ] || fail "no technology LEF at $tech_lef"
for net in VDD VSS; do
    [ -s "$signoff_out/ir/$net.current.csv" ] || fail "no supply currents at $signoff_out/ir/$net.current.csv"
done
spefs=()
for corner in $corners; do
    [ -s "$signoff_out/parasitics/$corner.spef" ] || fail "no SPEF for $corner at $signoff_out/parasitics/$corner.spef"
    spefs+=("$signoff_out/parasitics/$corner.spef")
done
activity=$signoff_out/activity/activity.tcl
[ -s "$activity" ] || fail "no workload activity at $activity"
cell_lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$fast_corner.lib
[ -f "$cell_lib" ] || fail "no fast-corner sky130_fd_sc_hd Liberty under PDK_ROOT"
for tool in openroad python3; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

clock_rates=$(python3 -c "
import json
for clock in json.load(open('design.json'))['clocks']:
    print(clock['port'], 2e9 / clock['period_ns'])") || fail "cannot read the clocks from design.json"

name=$(echo "$database" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.odb$#\2-\4#; s#^.*/##; s#\.odb$##')
out=${CURRENT_DENSITY_OUT:-build/current-density/$name}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# WIRE CAPACITANCE
python3 scripts/current_density.py wire-caps --out "$out/wire_caps.tsv" --summary "$out/corners.tsv" "${spefs[@]}" \
    > "$out/wire_caps.log" 2>&1 || { cat "$out/wire_caps.log"; exit 2; }

# DATABASE TABLES
status=0
DATABASE=$database CELL_LIB=$cell_lib SPEF=$signoff_out/parasitics/$fast_corner.spef ACTIVITY=$activity \
    WIRE_CAPS=$out/wire_caps.tsv CLOCK_RATES="$clock_rates" SIGNAL_NETS=$signal_nets WORK=$out \
    timeout 1800 openroad -exit -no_init -no_splash -threads 3 scripts/current_density.tcl > "$out/tables.log" 2>&1 \
    || status=$?
grep -E "^(database|timing|signal nets|clock nets|unrouted):" "$out/tables.log" || true
if [ $status -ne 0 ] || ! grep -q "^CURRENT DENSITY TABLES WRITTEN" "$out/tables.log"; then
    grep "^CURRENT DENSITY FAIL" "$out/tables.log" || tail -20 "$out/tables.log"
    fail "the database tables were not written (openroad exit code $status)"
fi

# LIMITS AND VERDICT
status=0
python3 scripts/current_density.py check --lef "$tech_lef" --liberty "$cell_lib" --work "$out" \
    --corners "$out/corners.tsv" --dbu "$(cat "$out/dbu.txt")" --listed $listed \
    --current VDD "$signoff_out/ir/VDD.current.csv" --current VSS "$signoff_out/ir/VSS.current.csv" \
    --report "$out/current_density.rpt" --worst "$out/current_density_worst.csv" || status=$?
echo "report:          $out/current_density.rpt, worst rows in $out/current_density_worst.csv"
echo "run time:        $((SECONDS - start)) s"
case $status in
    0) grep -q "^CURRENT DENSITY PASS" "$out/current_density.rpt" || fail "the check passed without a verdict" ;;
    1) grep -q "^CURRENT DENSITY FAIL: [0-9]* segments over" "$out/current_density.rpt" \
           || fail "the check failed without a verdict" ;;
    2) exit 2 ;;
    *) fail "the check stopped with exit code $status" ;;
esac
exit $status
