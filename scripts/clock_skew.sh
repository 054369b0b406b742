#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "CLOCK SKEW FAIL: $*" >&2
    exit 2
}

# LIMITS
# The frozen design aims at 0.45 ns of skew to leave room for the ECO. The slew limit is the SDC's
# set_max_transition on the design, which binds clock paths too.
skew_limit=0.6
skew_aim=0.45
slew_limit=1.0
# Release 1.2 builds the tree to one latency target and bounds clk_core's insertion delay at ss. The padded tree
# of release 1.1 read 8.571 ns on the frozen layout of run 21.
insertion_limit=5.0
insertion_corner=ss_100C_1v60
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
modes="func shift"
listed_pins=20

[ $# -eq 0 ] || fail "usage: STAGE_DB=DATABASE [SPEF_DIR=FOLDER] scripts/clock_skew.sh"
database=${STAGE_DB:-}
[ -n "$database" ] || fail "STAGE_DB is not set (an OpenROAD .odb after clock tree synthesis)"
[ -f "$database" ] || fail "no database at $database"
# The name comes from the path as given, before links are resolved, so that a build folder linked elsewhere still
# gives the frozen and ECO databases folders of their own (flow-6_final, eco-6_final).
name=$(echo "$database" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.odb$#\2-\4#; s#^.*/##; s#\.odb$##')
database=$(realpath "$database")
command -v openroad > /dev/null || fail "openroad is not on PATH"
spef_dir=${SPEF_DIR:-}
if [ -n "$spef_dir" ]; then
    for corner in $corners; do
        [ -f "$spef_dir/$corner.spef" ] || fail "no SPEF for corner $corner at $spef_dir/$corner.spef"
    done
    spef_dir=$(realpath "$spef_dir")
fi

out=build/clock-skew/$name
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out/clock_skew.rpt"

# SESSIONS
# One corner a session, as sign-off times them. Three sessions run at a time on one thread each, or
# CLOCK_SKEW_JOBS where fewer cores are free.
jobs=${CLOCK_SKEW_JOBS:-3}
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "CLOCK_SKEW_JOBS is $jobs, not a count of sessions"
session() {
    local corner=$1 mode=$2
    local status=0
    STAGE_DB=$database SPEF_DIR=$spef_dir CORNER=$corner SIGNOFF_MODE=$mode SLEW_LIMIT_NS=$slew_limit \
        LISTED_PINS=$listed_pins timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/clock_skew.tcl \
        > "$out/${corner}_$mode.log" 2>&1 || status=$?
    echo $status > "$out/${corner}_$mode.status"
}

start=$SECONDS
for mode in $modes; do
    for corner in $corners; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        session "$corner" "$mode" &
    done
done
wait

# FIGURES
field() {
    sed -n "s/.* $1=\([^ ]*\).*/\1/p" <<< "$2"
}

over() {
    awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value > limit) }'
}

report=$out/clock_skew.rpt
printf "%-13s %-6s %-15s %7s %8s %8s %8s %9s %9s  %s\n" corner mode parasitics sinks min_ns max_ns skew_ns \
    conv_skew slew_ns "worst slew pin" > "$report"
insertion=()
faults=()
misses=()
aim_missed=()
for mode in $modes; do
    for corner in $corners; do
        log=$out/${corner}_$mode.log
        status=$(cat "$out/${corner}_$mode.status" 2> /dev/null || echo missing)
        line=$(grep -m1 "^RESULT " "$log" || true)
        if [ "$status" != 0 ] || [ -z "$line" ]; then
            grep -h "^CLOCK SKEW FAIL" "$log" || tail -20 "$log"
            faults+=("$corner $mode: openroad exit status $status, $( [ -n "$line" ] && echo "figures printed" || echo "no figures") (log $log)")
            continue
        fi
        skew=$(field clk_core_skew "$line")
        slew=$(field worst_slew "$line")
        printf "%-13s %-6s %-15s %7s %8s %8s %8s %9s %9s  %s\n" "$corner" "$mode" "$(field parasitics "$line")" \
            "$(field clk_core_sinks "$line")" "$(field clk_core_min "$line")" "$(field clk_core_max "$line")" "$skew" \
            "$(field clk_conv_skew "$line")" "$slew" "$(field worst_slew_pin "$line")" >> "$report"
        insertion_max=$(field clk_core_insertion_max "$line")
        insertion+=("$(printf "%-13s %-6s %7s %9s %9s %7s %9s %9s  %s" "$corner" "$mode" \
            "$(field clk_core_insertion_pins "$line")" "$(field clk_core_insertion_min "$line")" "$insertion_max" \
            "$(field clk_conv_insertion_pins "$line")" "$(field clk_conv_insertion_min "$line")" \
            "$(field clk_conv_insertion_max "$line")" "$(field clk_core_insertion_latest "$line")")")
        if [ "$corner" = "$insertion_corner" ] && over "$insertion_max" "$insertion_limit"; then
            misses+=("clk_core insertion delay $insertion_max ns over $insertion_limit ns at $corner $mode, latest $(field clk_core_insertion_latest "$line"), earliest $(field clk_core_insertion_min "$line") ns")
        fi
        if over "$skew" "$skew_limit"; then
            misses+=("clk_core skew $skew ns over $skew_limit ns at $corner $mode, latest $(field clk_core_latest "$line"), earliest $(field clk_core_earliest "$line")")
        elif over "$skew" "$skew_aim"; then
            aim_missed+=("$corner $mode")
        fi
        if over "$slew" "$slew_limit"; then
            misses+=("clock-path slew over $slew_limit ns at $(field slew_over "$line") pins at $corner $mode, worst $slew ns at $(field worst_slew_pin "$line")")
        fi
        [ "$(field off_tree "$line")" = 0 ] \
            || misses+=("$(field off_tree "$line") register clock pins on neither clock tree at $corner $mode (log $log)")
        [ "$(field clock_as_data "$line")" = 0 ] \
            || misses+=("$(field clock_as_data "$line") data pins on a clock tree at $corner $mode (log $log)")
        [ "$(field untimed "$line")" = 0 ] \
            || misses+=("$(field untimed "$line") clock pins without an arrival or slew at $corner $mode (log $log)")
    done
done

# INSERTION DELAY
{
    echo
    echo "Insertion delay (ns) over every register clock pin and both clock pins of each SRAM"
    printf "%-13s %-6s %7s %9s %9s %7s %9s %9s  %s\n" corner mode pins core_min core_max pins conv_min conv_max \
        "latest clk_core pin"
    printf "%s\n" "${insertion[@]}"
} >> "$report"

# SLEW LIST
{
    echo
    echo "Clock-path pins over $slew_limit ns (up to $listed_pins a session)"
    for mode in $modes; do
        for corner in $corners; do
            grep -h "^over " "$out/${corner}_$mode.log" 2> /dev/null | sed "s/^/$corner $mode  /" || true
        done
    done
} >> "$report"

# VERDICT
cat "$report"
echo
grep -h "^parasitics:" "$out"/*_func.log 2> /dev/null | sort -u || true
echo "clk_core skew is over its registers and SRAM clk0 pins, with late-derated arrivals at each corner."
echo "clk_conv skew is printed for information only, since the specification's skew item is clk_core alone."
echo "Insertion delay is the late-derated arrival from the clock port's edge; clk_core's is bounded at $insertion_corner alone."
if [ ${#aim_missed[@]} -gt 0 ]; then
    echo "aim $skew_aim ns:     missed at $(printf "%s, " "${aim_missed[@]}" | sed 's/, $//')"
fi
echo "run time:        $((SECONDS - start)) s"
echo "report:          $report"
for miss in "${misses[@]}"; do
    echo "CLOCK SKEW FAIL: $miss"
done
if [ ${#faults[@]} -gt 0 ]; then
    for fault in "${faults[@]}"; do
        echo "CLOCK SKEW FAIL: session $fault"
    done
    exit 2
fi
[ ${#misses[@]} -eq 0 ] || exit 1
echo "CLOCK SKEW PASS: clk_core skew within $skew_limit ns and clock-path slew within $slew_limit ns at every corner and mode"
echo "CLOCK SKEW PASS: clk_core insertion delay within $insertion_limit ns at $insertion_corner in every mode"
