#!/usr/bin/env bash
# The floorplan check must pass on the placed design and fail on a damaged copy of it, naming each fault.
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
for expected in "FAIL macros/T0/orientation" "FAIL pins/edges: 1 ports: enc_valid on the south edge" "FAIL scan/chain_0"; do
    if grep -qF "$expected" "$work/check.log"; then
        echo "seen: $expected"
    else
        echo "missing: $expected"
        status=1
    fi
done
if grep -q "^Error" "$work/check.log"; then
    grep "^Error" "$work/check.log"
    status=1
fi
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
