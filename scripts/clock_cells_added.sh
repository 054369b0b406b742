#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "CLOCK CELLS FAIL: $*" >&2
    exit 2
}

# LIMIT
# Release 1.2 builds the tree to one latency, so the post-route round may add only a few clock buffers where
# release 1.1 lifted 874 leaves.
limit=20
listed=40

[ $# -eq 2 ] || fail "usage: scripts/clock_cells_added.sh REFERENCE_DB DATABASE"
reference=$1
database=$2
[ -f "$reference" ] || fail "no reference database at $reference"
[ -f "$database" ] || fail "no database at $database"
command -v openroad > /dev/null || fail "openroad is not on PATH"

# The name comes from the path as given, as in the clock-skew check (flow-6_final, eco-6_final).
name=$(echo "$database" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.odb$#\2-\4#; s#^.*/##; s#\.odb$##')
out=build/clock-cells/$name
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.txt "$out"/*.rpt
start=$SECONDS

# SESSIONS
# One for the reference's instance names, then one for the database's clock cells.
reference_status=0
DATABASE=$reference OUT=$out/reference_names.txt \
    timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/clock_cells_added.tcl \
    > "$out/reference.log" 2>&1 || reference_status=$?
grep -q "^CLOCK CELLS NAMES WRITTEN" "$out/reference.log" \
    || { grep -h "^CLOCK CELLS FAIL" "$out/reference.log" || tail -20 "$out/reference.log"; \
         fail "the reference's names were not written (exit status $reference_status, log $out/reference.log)"; }

status=0
REFERENCE_NAMES=$out/reference_names.txt DATABASE=$database OUT=$out/added_clock_cells.txt \
    timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/clock_cells_added.tcl \
    > "$out/clock_cells.log" 2>&1 || status=$?
count=$(sed -n 's/^CLOCK CELLS ADDED: \([0-9]*\)$/\1/p' "$out/clock_cells.log")
if [ $status -ne 0 ] || [ -z "$count" ]; then
    grep -h "^CLOCK CELLS FAIL" "$out/clock_cells.log" || tail -20 "$out/clock_cells.log"
    fail "openroad exit status $status, $( [ -n "$count" ] && echo "count printed" || echo "no count") (log $out/clock_cells.log)"
fi
[ "$(wc -l < "$out/added_clock_cells.txt")" -eq "$count" ] || fail "the list holds other than $count cells"

# REPORT
report=$out/added_clock_cells.rpt
{
    printf "%-48s %-32s %6s  %s\n" cell master sinks net
    awk '{ printf "%-48s %-32s %6s  %s\n", $1, $2, $4, $3 }' "$out/added_clock_cells.txt"
} > "$report"
grep -E "^(clock pins|clock cells|  )" "$out/clock_cells.log"
echo "reference:       $reference"
echo "database:        $database"
head -n $((listed + 1)) "$report"
[ "$count" -le "$listed" ] || echo "and $((count - listed)) more"
echo "run time:        $((SECONDS - start)) s"
echo "report:          $report"
if [ "$count" -gt "$limit" ]; then
    echo "CLOCK CELLS FAIL: $count clock cells added, over $limit"
    exit 1
fi
echo "CLOCK CELLS PASS: $count clock cells added, limit $limit"
