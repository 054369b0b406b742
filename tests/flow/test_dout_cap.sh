#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: tests/flow/test_dout_cap.sh PLACED_DB"; exit 1; }
placed=$1
work=$(mktemp -d build/dout-cap-test.XXXXXX)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
DATABASE=$placed DAMAGED_DB=$work/damaged.odb openroad -no_init -no_splash -exit tests/flow/damage_dout_cap.tcl \
    > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }

# CASES
status=0
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    local result=0
    scripts/dout_cap.sh "$@" > "$work/$name.log" 2>&1 || result=$?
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
expect damaged 1 "^DOUT CAP FAIL: [0-9]+ pin corners over 24.61 fF" "$work/damaged.odb" placement
expect damaged_open 1 "^over: +.*dout0.* is not connected" "$work/damaged.odb" placement
expect no_spef 2 "^DOUT CAP FAIL: spef parasitics need" "$placed" spef "$work/no_such_folder"
expect bad_mode 2 "^DOUT CAP FAIL: PARASITICS is routed" "$placed" routed
expect intact 0 "^DOUT CAP PASS: 224 pins within 24.61 fF" "$placed" placement
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
