#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "HOLD AREA FAIL: $*" >&2
    exit 2
}

# The specification holds hold buffers under 8% of cell area; the frozen design aims at 3.5% to leave room
# for the ECO, whose allowed buffers give less hold delay per area.
spec_limit=8.0
frozen_aim=3.5
limit=$spec_limit
if [ "${1:-}" = "--frozen" ]; then
    limit=$frozen_aim
    shift
fi
[ $# -eq 1 ] || fail "usage: scripts/hold_area.sh [--frozen] DATABASE (an OpenROAD .odb after clock tree synthesis)"
database=$1
[ -f "$database" ] || fail "no database at $database"
command -v openroad > /dev/null || fail "openroad is not on PATH"
clock_ports=$(python3 -c "import json; print(' '.join(clock['port'] for clock in json.load(open('design.json'))['clocks']))") \
    || fail "cannot read the clock ports from design.json"

name=$(echo "$database" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.odb$#\2-\4#; s#^.*/##; s#\.odb$##')
out=build/hold-area/$name
mkdir -p "$out"
start=$SECONDS
status=0
DATABASE=$database LIMIT_PCT=$limit SPEC_LIMIT_PCT=$spec_limit FROZEN_AIM_PCT=$frozen_aim \
    CLOCK_PORTS=$clock_ports REPORT=$out/banned_cells.txt \
    openroad -exit -no_init -no_splash -threads 1 scripts/hold_area.tcl > "$out/hold_area.log" 2>&1 || status=$?
grep -v -E "^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO ORD-)" "$out/hold_area.log" || true
echo "run time:        $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
    grep -q "^HOLD AREA FAIL" "$out/hold_area.log" || { tail -20 "$out/hold_area.log"; fail "openroad stopped with exit code $status"; }
    exit $status
fi
grep -q "^HOLD AREA PASS" "$out/hold_area.log" || fail "openroad ended without a verdict"
