#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: [INTACT_PASSES=0] tests/flow/test_clock_skew.sh DATABASE"; exit 1; }
database=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# DAMAGED COPY
# One register gets six clock delay buffers in front of its CLK pin, and one leaf net a weak driver and added load.
# The delay must keep that register the latest pin at ff too, where the weak leaf gains most against the chain.
DATABASE=$database DAMAGED_DB=$work/damaged.odb STAGES=6 openroad -no_init -no_splash -exit tests/flow/damage_clock_skew.tcl \
    > "$work/damage.log" 2>&1 || { cat "$work/damage.log"; echo "TEST FAIL: the damaged copy was not written"; exit 1; }
register=$(sed -n 's/^delayed register: //p' "$work/damage.log")
driver=$(sed -n 's/^weak leaf driver: \([^,]*\),.*/\1/p' "$work/damage.log")
[ -n "$register" ] && [ -n "$driver" ] || { cat "$work/damage.log"; echo "TEST FAIL: the damage log names no register or driver"; exit 1; }
echo "damage: $register delayed, $driver weakened"

# RUNS
run() {
    local name=$1
    shift
    local result=0
    env "$@" scripts/clock_skew.sh > "$work/$name.log" 2>&1 || result=$?
    echo $result > "$work/$name.status"
}

mkdir "$work/no-spef"
echo "not a database" > "$work/broken.odb"
run missing STAGE_DB=$work/missing.odb
run no_spef STAGE_DB=$database SPEF_DIR=$work/no-spef
run broken STAGE_DB=$work/broken.odb
run intact STAGE_DB=$database
run damaged STAGE_DB=$work/damaged.odb
damaged_report=$(sed -n 's/^report: *//p' "$work/damaged.log")

# EXPECTATIONS
status=0
exits() {
    local name=$1 codes=$2
    local result
    result=$(cat "$work/$name.status")
    if grep -qxE "$codes" <<< "$result"; then
        echo "seen: $name exits with $result"
    else
        cat "$work/$name.log"
        echo "missing: $name exits with $codes, not $result"
        status=1
    fi
}

seen() {
    local file=$1 pattern=$2
    if grep -qF -- "$pattern" "$file"; then
        echo "seen: $(basename "$file"): $(grep -F -- "$pattern" "$file" | head -1)"
    else
        echo "missing: $(basename "$file"): $pattern"
        status=1
    fi
}

unseen() {
    local file=$1 pattern=$2
    if grep -qF -- "$pattern" "$file"; then
        echo "unexpected: $(basename "$file"): $(grep -F -- "$pattern" "$file" | head -1)"
        status=1
    else
        echo "absent: $(basename "$file"): $pattern"
    fi
}

exits missing 2
seen "$work/missing.log" "CLOCK SKEW FAIL: no database at"
exits no_spef 2
seen "$work/no_spef.log" "CLOCK SKEW FAIL: no SPEF for corner ss_100C_1v60"
exits broken 2
seen "$work/broken.log" "CLOCK SKEW FAIL: session ss_100C_1v60 func: openroad exit status"

# The intact database may miss limits elsewhere, but never at the damaged items. On the tree stage's placement
# parasitics, as in CI, the intact tree itself reads over the skew and insertion limits, since the stage holds
# the bank's words under the clock's reference, so only a routed database is held to pass them.
exits intact "0|1"
seen "$work/intact.log" "clk_core skew is over its registers and SRAM clk0 pins"
seen "$work/intact.log" "Insertion delay (ns) over every register clock pin and both clock pins of each SRAM"
if [ "${INTACT_PASSES:-1}" = 1 ]; then
    unseen "$work/intact.log" "CLOCK SKEW FAIL: clk_core skew"
fi
unseen "$work/intact.log" "$register"
unseen "$work/intact.log" "$driver"
grep -E "^(corner|ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95) " "$work/intact.log" || true

exits damaged 1
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    seen "$work/damaged.log" "over 0.6 ns at $corner func, latest $register,"
done
seen "$work/damaged.log" "CLOCK SKEW FAIL: clock-path slew over 1.0 ns at"

# The delayed register is the latest clk_core pin, and insertion delay is bounded at ss alone.
for mode in func shift; do
    seen "$work/damaged.log" "over 5.0 ns at ss_100C_1v60 $mode, latest $register,"
done
unseen "$work/damaged.log" "over 5.0 ns at tt_025C_1v80"
unseen "$work/damaged.log" "over 5.0 ns at ff_n40C_1v95"
if [ -f "$damaged_report" ]; then
    seen "$damaged_report" "ss_100C_1v60 func  over 1.00 ns:"
    seen "$damaged_report" "$driver (clk_core)"
else
    echo "missing: the damaged run's report"
    status=1
fi

[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
