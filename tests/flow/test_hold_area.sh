#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 2 ] || { echo "usage: tests/flow/test_hold_area.sh PLACED_DB CTS_DB"; exit 1; }
placed=$1
cts=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
DATABASE=$cts DAMAGED_DB=$work/damaged.odb BUFFERS=9000 openroad -no_init -no_splash -exit tests/flow/damage_hold_area.tcl \
    > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }

# CASES
status=0
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    local result=0
    scripts/hold_area.sh "$@" > "$work/$name.log" 2>&1 || result=$?
    if [ $result -ne "$code" ]; then
        cat "$work/$name.log"
        echo "missing: $name exits with $code, not $result"
        status=1
    elif grep -qE "$pattern" "$work/$name.log"; then
        echo "seen: $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
    else
        cat "$work/$name.log"
        echo "missing: $name: $pattern"
        status=1
    fi
}
expect placed 2 "^HOLD AREA FAIL: no clock tree is built" "$placed"
expect damaged 1 "^HOLD AREA FAIL: [0-9.]+% of cell area is over 8.00%" "$work/damaged.odb"
expect damaged_frozen 1 "^HOLD AREA FAIL: [0-9.]+% of cell area is over 3.50%" --frozen "$work/damaged.odb"
expect intact 0 "^HOLD AREA PASS" "$cts"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
