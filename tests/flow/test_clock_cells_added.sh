#!/usr/bin/env bash
# The added-clock-cell check must pass on a routed database against itself and on a copy with 20 clock buffers
# added, and fail on a copy with 21. Buffers on data pins and on a clock gate's enable, and a resized leaf
# driver, must not count.
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: tests/flow/test_clock_cells_added.sh ROUTED_DB"; exit 1; }
database=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

DATABASE=$database AT_LIMIT_DB=$work/at_limit.odb OVER_LIMIT_DB=$work/over_limit.odb LIMIT=20 \
    openroad -no_init -no_splash -exit -threads 1 tests/flow/damage_clock_cells.tcl > "$work/damage.log" 2>&1 \
    || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copies were not written"; exit 1; }
grep -m 2 "^clock buffer:" "$work/damage.log"
grep -E "^(data buffer|enable buffer|resized):" "$work/damage.log"
first_added=$(sed -n 's/^clock buffer: \([^ ]*\) before .*/\1/p' "$work/damage.log" | head -1)
last_added=$(sed -n 's/^clock buffer: \([^ ]*\) before .*/\1/p' "$work/damage.log" | tail -1)
[ -n "$first_added" ] && [ -n "$last_added" ] || { echo "TEST FAIL: the damage log names no clock buffer"; exit 1; }
echo "not a database" > "$work/broken.odb"

# RUNS
run() {
    local name=$1
    shift
    local result=0
    scripts/clock_cells_added.sh "$@" > "$work/$name.log" 2>&1 || result=$?
    echo $result > "$work/$name.status"
}

run missing "$work/absent.odb" "$database"
run broken "$database" "$work/broken.odb"
run intact "$database" "$database"
run at_limit "$database" "$work/at_limit.odb"
run over_limit "$database" "$work/over_limit.odb"

# EXPECTATIONS
status=0
exits() {
    local name=$1 code=$2
    local result
    result=$(cat "$work/$name.status")
    if [ "$result" = "$code" ]; then
        echo "seen: $name exits with $result"
    else
        cat "$work/$name.log"
        echo "missing: $name exits with $code, not $result"
        status=1
    fi
}

seen() {
    local name=$1 pattern=$2
    if grep -qE -- "$pattern" "$work/$name.log"; then
        echo "seen: $name: $(grep -E -- "$pattern" "$work/$name.log" | head -1)"
    else
        echo "missing: $name: $pattern"
        status=1
    fi
}

unseen() {
    local name=$1 pattern=$2
    if grep -qE -- "$pattern" "$work/$name.log"; then
        echo "unexpected: $name: $(grep -E -- "$pattern" "$work/$name.log" | head -1)"
        status=1
    else
        echo "absent: $name: $pattern"
    fi
}

exits missing 2
seen missing "^CLOCK CELLS FAIL: no reference database at"
exits broken 2
seen broken "^CLOCK CELLS FAIL: openroad exit status"
exits intact 0
seen intact "^CLOCK CELLS PASS: 0 clock cells added, limit 20$"

# At the limit every added buffer is listed with its master, net and one sink, SRAM and clock gate included.
exits at_limit 0
seen at_limit "^CLOCK CELLS PASS: 20 clock cells added, limit 20$"
seen at_limit "^clock cells: .*, 20 not in the reference, 1 resized$"
seen at_limit "^$first_added +sky130_fd_sc_hd__clkbuf_1 +1  ${first_added}_net$"
seen at_limit "^clock_damage_buffer_1 +sky130_fd_sc_hd__clkbuf_1 +1  clock_damage_buffer_1_net$"
unseen at_limit "data_damage_buffer|enable_damage_buffer"
unseen at_limit "^$last_added "

exits over_limit 1
seen over_limit "^CLOCK CELLS FAIL: 21 clock cells added, over 20$"
seen over_limit "^$last_added +sky130_fd_sc_hd__clkbuf_1 +1  ${last_added}_net$"
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
