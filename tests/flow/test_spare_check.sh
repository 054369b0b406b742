#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
placed=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

PLACED_DB=$placed DAMAGED_DB=$work/damaged.odb openroad -no_init -no_splash -exit tests/flow/damage_spares.tcl \
    > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }
field() {
    sed -n "s/^$1: //p" "$work/damage.log"
}
island=$(field "removed island")
uncovered=$(field "uncovered cell")
swapped=$(field "banned spare")
rewired=$(field "rewired pin")
moved=$(field "moved spare")
taken=$(field "used spare")
tied=$(field "tied spare")
[ -n "$island" ] && [ -n "$uncovered" ] && [ -n "$swapped" ] && [ -n "$rewired" ] && [ -n "$moved" ] \
    && [ -n "$taken" ] && [ -n "$tied" ] \
    || { cat "$work/damage.log"; echo "TEST FAIL: the damage log does not name every damaged item"; exit 1; }

status=0
scripts/spare_check.sh --against "$placed" "$work/damaged.odb" > "$work/check.log" 2>&1 || status=$?
if [ $status -ne 1 ]; then
    cat "$work/check.log"
    echo "TEST FAIL: the spare check gave exit code $status on the damaged design, not 1"
    exit 1
fi
log=$(sed -n 's/^database: .*; log //p' "$work/check.log")
reach_list=$(dirname "$log")/out_of_reach.txt

result=0
expect() {
    if grep -qF -- "$1" "$2"; then
        echo "seen: $1"
    else
        echo "missing: $1"
        result=1
    fi
}
expect "SPARE CHECK FAIL: islands: 23 spares missing: spare_i${island}_" "$work/check.log"
expect "SPARE CHECK FAIL: reach: " "$work/check.log"
expect "$uncovered " "$reach_list"
expect "SPARE CHECK FAIL: banned: $swapped (sky130_fd_sc_hd__xor2_1)" "$work/check.log"
expect "$rewired on spare_i" "$work/check.log"
expect "moved or turned: $moved (" "$work/check.log"
expect "$taken/A on damage_taken_spare" "$work/check.log"

# USED SPARES
# Listed, the spare in use leaves the tie-off item. A listed spare that is still tied and a listed cell that is
# no spare each fail.
printf "%s\n" "$taken" "$tied" "$uncovered" > "$work/used.txt"
status=0
scripts/spare_check.sh --used "$work/used.txt" "$work/damaged.odb" > "$work/used.log" 2>&1 || status=$?
ties_unlisted=$(sed -n 's/^ties: \([0-9]*\) .*/\1/p' "$work/check.log")
ties_listed=$(sed -n 's/^ties: \([0-9]*\) .*/\1/p' "$work/used.log")
if [ $status -eq 1 ] && [ -n "$ties_unlisted" ] && [ "$ties_listed" = "$((ties_unlisted - 1))" ] \
        && ! grep -qF "$taken/" "$work/used.log"; then
    echo "seen: $taken left out of the tie-off item when listed ($ties_unlisted pins, then $ties_listed)"
else
    cat "$work/used.log"
    echo "missing: $taken left out of the tie-off item when listed (exit $status, ties $ties_unlisted, then $ties_listed)"
    result=1
fi
expect "SPARE CHECK FAIL: used: 1 listed spares still on their tie nets: $tied" "$work/used.log"
expect "SPARE CHECK FAIL: used: 1 listed names are no spare: $uncovered" "$work/used.log"

status=0
scripts/spare_check.sh "$work/absent.odb" > "$work/absent.log" 2>&1 || status=$?
if [ $status -eq 2 ] && grep -q "^SPARE CHECK FAIL: cannot run: no database" "$work/absent.log"; then
    echo "seen: exit 2 without a database"
else
    cat "$work/absent.log"
    echo "missing: exit 2 without a database (exit $status)"
    result=1
fi
status=0
scripts/spare_check.sh --islands "$work/absent.txt" "$placed" > "$work/no_list.log" 2>&1 || status=$?
if [ $status -eq 2 ] && grep -q "^SPARE CHECK FAIL: cannot run: no island list" "$work/no_list.log"; then
    echo "seen: exit 2 without an island list"
else
    cat "$work/no_list.log"
    echo "missing: exit 2 without an island list (exit $status)"
    result=1
fi
status=0
scripts/spare_check.sh --used "$work/absent.txt" "$placed" > "$work/no_used.log" 2>&1 || status=$?
if [ $status -eq 2 ] && grep -q "^SPARE CHECK FAIL: cannot run: no list of used spares" "$work/no_used.log"; then
    echo "seen: exit 2 without the list of used spares"
else
    cat "$work/no_used.log"
    echo "missing: exit 2 without the list of used spares (exit $status)"
    result=1
fi
[ $result -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
