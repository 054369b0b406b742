#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 3 ] || { echo "usage: tests/flow/test_current_density.sh ROUTED_DB SIGNOFF_OUT TECH_LEF"; exit 1; }
database=$1
signoff_out=$(realpath "$2")
tech_lef=$3
mkdir -p build
work=$(mktemp -d build/current-density-test.XXXXXX)
trap 'rm -rf "$work"' EXIT

# DAMAGED SIGN-OFF OUTPUT
# The met1 segment with the most current in VDD carries 40 times as much, the clock net with the most wire
# capacitance at ss has 20 times as much, and every workload toggle rate is 100 times the recorded one.
damaged=$work/damaged
mkdir -p "$damaged/ir" "$damaged/parasitics" "$damaged/activity"
ln -s "$signoff_out/ir/VSS.current.csv" "$damaged/ir/VSS.current.csv"
ln -s "$signoff_out/parasitics/tt_025C_1v80.spef" "$damaged/parasitics/tt_025C_1v80.spef"
ln -s "$signoff_out/parasitics/ff_n40C_1v95.spef" "$damaged/parasitics/ff_n40C_1v95.spef"
awk -F, -v OFS=, '
    NR == FNR { if ($1 == "met1" && $4 == "met1" && $7 + 0 > worst) { worst = $7 + 0; row = FNR }; next }
    FNR == row { $7 = sprintf("%.4e", $7 * 40) }
    { print }' "$signoff_out/ir/VDD.current.csv" "$signoff_out/ir/VDD.current.csv" > "$damaged/ir/VDD.current.csv"
awk '
    NR == FNR && /^\*NAME_MAP/ { names = 1; next }
    NR == FNR && names && /^\*[0-9]+ / { name[$1] = $2; next }
    NR == FNR && /^\*D_NET/ { if (name[$2] ~ /^clknet_/ && $3 + 0 > worst) { worst = $3 + 0; net = $2 }; next }
    NR == FNR { next }
    /^\*D_NET/ && $2 == net { $3 = sprintf("%.6g", $3 * 20); print "scaled " name[net] > "/dev/stderr" }
    { print }' "$signoff_out/parasitics/ss_100C_1v60.spef" "$signoff_out/parasitics/ss_100C_1v60.spef" \
    > "$damaged/parasitics/ss_100C_1v60.spef"
awk '/^set "::so::activity\(/ { match($0, /\{[^ ]+ /); rate = substr($0, RSTART + 1, RLENGTH - 2);
                                 sub(/\{[^ ]+ /, "{" sprintf("%g", rate * 100) " ") } { print }' \
    "$signoff_out/activity/activity.tcl" > "$damaged/activity/activity.tcl"

# DAMAGED KIT AND INPUTS
awk '/^LAYER met4/ {inside = 1} /^END met4/ {inside = 0} !(inside && /DCCURRENTDENSITY/) {print}' "$tech_lef" \
    > "$work/no_met4_limit.tlef"
unparsed=$work/unparsed
mkdir -p "$unparsed/ir"
ln -s "$signoff_out/parasitics" "$unparsed/parasitics"
ln -s "$signoff_out/activity" "$unparsed/activity"
ln -s "$signoff_out/ir/VSS.current.csv" "$unparsed/ir/VSS.current.csv"
{ cat "$signoff_out/ir/VDD.current.csv"; echo "met1,20.4700,448.8000,met1,23.9200,448.8000,nan-current"; } \
    > "$unparsed/ir/VDD.current.csv"
missing=$work/missing
mkdir -p "$missing/ir"
ln -s "$signoff_out/parasitics" "$missing/parasitics"
ln -s "$signoff_out/activity" "$missing/activity"
ln -s "$signoff_out/ir/VDD.current.csv" "$missing/ir/VDD.current.csv"

# CASES
status=0
expect() {
    local name=$1 code=$2
    shift 2
    local patterns=()
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift
    local result=0
    CURRENT_DENSITY_OUT=$work/out-$name scripts/current_density.sh "$@" > "$work/$name.log" 2>&1 || result=$?
    if [ $result -ne "$code" ]; then
        cat "$work/$name.log"
        echo "missing: $name exits with $code, not $result"
        status=1
        return
    fi
    for pattern in "${patterns[@]}"; do
        if grep -qE "$pattern" "$work/$name.log"; then
            echo "seen: $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
        else
            cat "$work/$name.log"
            echo "missing: $name: $pattern"
            status=1
        fi
    done
}
expect no_database 2 "^CURRENT DENSITY FAIL: no database" -- "$work/absent.odb" "$signoff_out" "$tech_lef"
expect no_current 2 "^CURRENT DENSITY FAIL: no supply currents at .*VSS.current.csv" -- "$database" "$missing" "$tech_lef"
expect no_limit 2 "^CURRENT DENSITY FAIL: the technology LEF has no DCCURRENTDENSITY AVERAGE on met4" \
    -- "$database" "$signoff_out" "$work/no_met4_limit.tlef"
expect unparsed 2 "^CURRENT DENSITY FAIL: .*VDD.current.csv:[0-9]+: 'nan-current' is not a number" \
    -- "$database" "$unparsed" "$tech_lef"
expect damaged 1 "^worst supply: +[1-9][0-9]*\.[0-9]+ on VDD met1 average" \
    "^worst clock: +[1-9][0-9]*\.[0-9]+ on clknet_" "^worst signal: +[1-9][0-9]*\.[0-9]+ on " \
    "^CURRENT DENSITY FAIL: [0-9]+ segments over their limit" -- "$database" "$damaged" "$tech_lef"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
