#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
flow=${FLOW_HOME:?}/platforms/sky130hd
rules=${PDK_ROOT:?}/sky130A/libs.tech/openlane
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED INPUTS
mkdir -p "$work/short_rules" "$work/bad_number"
cp "$rules"/rules.openrcx.sky130A.*.calibre "$work/short_rules/"
cp "$rules"/rules.openrcx.sky130A.*.calibre "$work/bad_number/"
sed -i '/^Metal 3 OVER 1$/,/^END DIST$/ { /^END DIST$/d }' "$work/short_rules/rules.openrcx.sky130A.nom.calibre"
awk '/^Metal 4 OVER 0$/ {table = 1} table && /^[0-9]/ {$2 = "x" $2; table = 0} {print}' \
    "$rules/rules.openrcx.sky130A.max.calibre" > "$work/bad_number/rules.openrcx.sky130A.max.calibre"
awk '/^LAYER met2/ {inside = 1} inside && /EDGECAPACITANCE/ {next} /^END met2/ {inside = 0} {print}' \
    "$flow/lef/sky130_fd_sc_hd.tlef" > "$work/no_edge.tlef"
grep -v "^set_layer_rc -layer met3 " "$flow/setRC.tcl" > "$work/no_met3.tcl"
grep -v "^MACRO sky130_fd_sc_hd__mux4_1$" "$flow/lef/sky130_fd_sc_hd_merged.lef" > "$work/no_mux4.lef"

# CASES
# A damaged input must stop the kit update before it writes anything.
status=0
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    local result=0
    python3 eco/kit_update.py "$work/out_$name" "$@" > "$work/$name.log" 2>&1 || result=$?
    if [ $result -ne "$code" ]; then
        cat "$work/$name.log"
        echo "missing: $name exits with $code, not $result"
        status=1
    elif ! grep -qE "$pattern" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "missing: $name: $pattern"
        status=1
    elif [ "$code" -ne 0 ] && [ -e "$work/out_$name" ]; then
        echo "missing: $name stopped but wrote $work/out_$name"
        status=1
    else
        echo "seen: $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
    fi
}
expect no_edge 1 "LAYER met2 has 0 EDGECAPACITANCE entries" --tech-lef "$work/no_edge.tlef"
expect short_rules 1 "table of 12 lines does not end with END DIST" --rules-dir "$work/short_rules"
expect bad_number 1 "is not a number" --rules-dir "$work/bad_number"
expect no_met3 1 "0 set_layer_rc capacitance lines for met3" --set-rc "$work/no_met3.tcl"
expect no_mux4 1 "no cell matches the banned family sky130_fd_sc_hd__mux4_1" --cell-lef "$work/no_mux4.lef"
expect missing 1 "missing .*absent.tlef" --tech-lef "$work/absent.tlef"
expect intact 0 "banned_cells.txt: 18 cells in 7 families"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
