#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
placed=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

PLACED_DB=$placed DAMAGED_DB=$work/damaged.odb openroad -no_init -exit tests/flow/damage_floorplan.tcl > "$work/damage.log" 2>&1 \
    || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }

if PLACED_DB=$work/damaged.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "TEST FAIL: the floorplan check passed a damaged design"
    exit 1
fi
status=0
for expected in "FAIL macros/T0/orientation" "FAIL pins/edges: 1 ports: enc_valid on the south edge" "FAIL scan/chain_0" "FAIL grid/supply_pins: 1 supply pins off their nets: u_dpd/u_t3/u_macro/vccd1"; do
    if grep -qF "$expected" "$work/check.log"; then
        echo "seen: $expected"
    else
        echo "missing: $expected"
        status=1
    fi
done
printf 'read_db %s\nsource flow/pdn_check.tcl\n' "$work/damaged.odb" > "$work/pdn_check.tcl"
if openroad -no_init -exit "$work/pdn_check.tcl" > "$work/pdn_check.log" 2>&1; then
    echo "missing: the flow's supply check passed the damaged design"
    status=1
elif grep -qF "pdn_check: 1 supply pins off their nets" "$work/pdn_check.log"; then
    echo "seen: the flow's supply check stops on the damaged design"
else
    tail -3 "$work/pdn_check.log"
    status=1
fi
if grep -q "^Error" "$work/check.log"; then
    grep "^Error" "$work/check.log"
    status=1
fi
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
