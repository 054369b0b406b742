#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: tests/flow/test_views_check.sh VIEWS_FOLDER (from make views)"; exit 1; }
views=$(realpath "$1")
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
damaged=$work/damaged
mkdir "$damaged"
for file in "$views"/moire_tx.*; do
    ln -s "$file" "$damaged/$(basename "$file")"
done
replace() {
    local file=$1
    shift
    rm "$damaged/$file"
    sed "$@" "$views/$file" > "$damaged/$file"
    cmp -s "$views/$file" "$damaged/$file" && { echo "TEST FAIL: the damage to $file changed nothing"; exit 1; }
    return 0
}
# An output pin turned into an input, a clock left without arcs, a bus one bit short, a clock dropped from a mode
replace moire_tx.lef '/^  PIN enc_ready$/,/^  END enc_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/'
replace moire_tx.func.ss_100C_1v60.lib 's/related_pin : "clk_conv"/related_pin : "clk_core"/'
replace moire_tx.func.tt_025C_1v80.lib '/type ("dac_i")/,/}/s/bit_width : 12/bit_width : 11/'
replace moire_tx.shift.ff_n40C_1v95.sdc '/^create_clock -name clk_conv /d'
# The first net's parasitics left out
rm "$damaged/moire_tx.ss_100C_1v60.spef"
awk '/^\*D_NET/ { nets++ } nets == 1 { if (/^\*END/) nets++; next } { print }' \
    "$views/moire_tx.ss_100C_1v60.spef" > "$damaged/moire_tx.ss_100C_1v60.spef"
rm "$damaged/moire_tx.gds"
"$python" -c "import klayout.db as db, sys; layout = db.Layout(); layout.create_cell('moire_tx_copy'); layout.write(sys.argv[1])" \
    "$damaged/moire_tx.gds"

# MISSING VIEW
missing=$work/missing
mkdir "$missing"
for file in "$views"/moire_tx.*; do
    [ "$(basename "$file")" = moire_tx.ff_n40C_1v95.spef ] || ln -s "$file" "$missing/$(basename "$file")"
done

status=0
expect() {
    local name=$1 code=$2 folder=$3
    shift 3
    local result=0
    "$python" scripts/views_check.py "$folder" > "$work/$name.log" 2>&1 || result=$?
    if [ $result -ne "$code" ]; then
        cat "$work/$name.log"
        echo "missing: $name exits with $code, not $result"
        status=1
    fi
    for pattern in "$@"; do
        if grep -qE "$pattern" "$work/$name.log"; then
            echo "seen: $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
        else
            echo "missing: $name: $pattern"
            status=1
        fi
    done
}
expect damaged 1 "$damaged" \
    "^VIEWS CHECK FAIL: moire_tx.lef: pin enc_ready is input, the netlist has output" \
    "^VIEWS CHECK FAIL: moire_tx.func.ss_100C_1v60.lib: no timing arc is related to clock clk_conv" \
    "^VIEWS CHECK FAIL: moire_tx.func.tt_025C_1v80.lib: bus dac_i is output of 11 bits" \
    "^VIEWS CHECK FAIL: moire_tx.shift.ff_n40C_1v95.sdc: clocks on \['clk_core'\]" \
    "^VIEWS CHECK FAIL: moire_tx.ss_100C_1v60.spef: net .* has no parasitics" \
    "^VIEWS CHECK FAIL: moire_tx.gds: top cells \['moire_tx_copy'\]"
expect missing 2 "$missing" "^VIEWS CHECK FAIL: cannot read moire_tx.ff_n40C_1v95.spef: no such file"
expect intact 0 "$views" "^VIEWS CHECK PASS"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
