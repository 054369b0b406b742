#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 2 ] || { echo "usage: tests/eco/test_eco_checks.sh FROZEN_DB ECO_DB"; exit 1; }
frozen=$1
eco=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPIES
# Banned masters swapped back into the ECO database, and an SRAM moved and grid shapes removed.
DATABASE=$eco BANNED_DB=$work/banned.odb FROZEN_DB_DAMAGED=$work/moved.odb \
    openroad -no_init -no_splash -exit -threads 1 tests/eco/damage_eco_layout.tcl > "$work/damage.log" 2>&1 \
    || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copies were not written"; exit 1; }
grep "^damage:" "$work/damage.log"

# CASES
status=0
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    local result=0
    "$@" > "$work/$name.log" 2>&1 || result=$?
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
expect banned 1 "^BANNED CELLS FAIL: [1-9][0-9]* banned instances" eco/check_banned.sh "$frozen" "$work/banned.odb"
expect banned_families 1 "^dlygate4sd +[0-9]+ +1$" eco/check_banned.sh "$frozen" "$work/banned.odb"
expect banned_missing 2 "^BANNED CELLS FAIL: no database" eco/check_banned.sh "$frozen" "$work/absent.odb"
expect moved 1 "^FROZEN LAYOUT FAIL: [0-9]+ macro or pin lines differ" eco/check_frozen.sh "$frozen" "$work/moved.odb"
expect grid 1 "^FROZEN LAYOUT FAIL: 2 special shapes lost and 0 added" eco/check_frozen.sh "$frozen" "$work/moved.odb"
expect frozen_missing 2 "^FROZEN LAYOUT FAIL: no database" eco/check_frozen.sh "$work/absent.odb" "$eco"
expect intact 0 "^FROZEN LAYOUT PASS" eco/check_frozen.sh "$frozen" "$frozen"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
