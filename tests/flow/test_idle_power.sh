#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: tests/flow/test_idle_power.sh DATABASE"; exit 1; }
database=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
DATABASE=$database DAMAGED_DB=$work/free_toggle.odb FLOPS=2000 openroad -no_init -no_splash -exit \
    tests/flow/damage_idle_power.tcl > "$work/damage.log" 2>&1 \
    || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }

# CASES
status=0
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    local result=0
    scripts/idle_power.sh "$@" > "$work/$name.log" 2>&1 || result=$?
    if [ $result -ne "$code" ]; then
        tail -20 "$work/$name.log"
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
expect no_spef 2 "^IDLE POWER FAIL: no SPEF at" "$database" "$work/missing.spef"
expect free_toggle 1 "^IDLE POWER FAIL: idle standard-cell power is [0-9.]+% of full load, over 15.0%" "$work/free_toggle.odb"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
