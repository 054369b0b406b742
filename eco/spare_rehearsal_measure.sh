#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "REHEARSAL FAIL: cannot measure: $*"
    exit 2
}

[ $# -eq 3 ] || fail "usage: eco/spare_rehearsal_measure.sh WORK INPUT_DB ISLAND_LIST"
work=$1
input=$2
islands=$3
changed=$work/flow/results/sky130hd/moire_tx/rehearsal/6_final.odb
input_results=$work/flow/results/sky130hd/moire_tx/rehearsal_input
used=$work/used_spares.txt
for file in "$input" "$changed" "$used" "$islands"; do
    [ -f "$file" ] || fail "no file at $file"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"
route_log=$(ls "$work"/flow/logs/sky130hd/moire_tx/rehearsal/6_1_rehearsal_*.log 2> /dev/null | sort -V | tail -1)
[ -n "$route_log" ] || fail "no log of the rehearsal's route under $work/flow/logs"

# DATABASES AND PARASITICS
# The flow's extraction gives the slow corner with the kit's maximum rules and the fast corner with its minimum
# rules. It extracts no typical corner, so the skew check's typical corner takes the slow corner's wires.
ln -sfn "$(realpath "$input")" "$work/input.odb"
ln -sfn "$(realpath "$changed")" "$work/changed.odb"
for state in input changed; do
    results=$(dirname "$(realpath "$changed")")
    [ $state = input ] && results=$input_results
    mkdir -p "$work/parasitics/$state"
    for pair in ss_100C_1v60:slow tt_025C_1v80:slow ff_n40C_1v95:fast; do
        spef=$results/6_2_extract_${pair#*:}.spef
        [ -s "$spef" ] || fail "no extraction of the $state database at $spef"
        ln -sfn "$spef" "$work/parasitics/$state/${pair%:*}.spef"
    done
done

# FIGURES
# One corner a session on one thread, the changed database first, which names the branch and the nets.
mkdir -p "$work/figures"
figures() {
    local state=$1 corner=$2
    shift 2
    local log=$work/figures/${state}_$corner.log
    env "$@" DATABASE="$work/$state.odb" SPEF_DIR="$work/parasitics/$state" CORNER=$corner USED_SPARES="$used" \
        openroad -no_init -no_splash -exit -threads 1 eco/spare_rehearsal_figures.tcl > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^RESULT " "$log"; then
        tail -5 "$log" >&2
        echo "REHEARSAL FAIL: cannot measure: figures of the $state database at $corner (log $log)" >&2
        return 2
    fi
    grep -m1 "^RESULT " "$log"
}

# Keys hold pin and net names, so they are matched as plain text.
field() {
    tr ' ' '\n' <<< "$2" | awk -v key="$1=" 'index($0, key) == 1 { print substr($0, length(key) + 1); exit }'
}

changed_ss=$(figures changed ss_100C_1v60 CELLS_OUTPUT="$work/figures/changed_cells.txt" \
    WIRES_OUTPUT="$work/figures/changed_wires.txt" ANTENNA_DETAIL=1) || exit 2
changed_ff=$(figures changed ff_n40C_1v95) || exit 2
branch=$(field branch "$changed_ss")
wire_nets=$(tr ' ' '\n' <<< "$changed_ss" | sed -n 's/^length:\(.*\)=.*/\1/p' | tr '\n' ' ')
input_ss=$(figures input ss_100C_1v60 CELLS_OUTPUT="$work/figures/input_cells.txt" \
    WIRES_OUTPUT="$work/figures/input_wires.txt" BRANCH="$branch" WIRE_NETS="$wire_nets") || exit 2
input_ff=$(figures input ff_n40C_1v95 BRANCH="$branch") || exit 2

# METAL ONLY
diff "$work/figures/input_cells.txt" "$work/figures/changed_cells.txt" > "$work/figures/cells.diff"
cell_changes=$(grep -c "^[<>]" "$work/figures/cells.diff")
cells=$(wc -l < "$work/figures/input_cells.txt")

# NETS REROUTED
# Nets whose wires differ, and of those the ones that the change did not connect, which the detailed router
# moved while it cleared its violations.
export LC_ALL=C
join -a 2 -e none -o 0,1.2,2.2 <(sort "$work/figures/input_wires.txt") <(sort "$work/figures/changed_wires.txt") \
    | awk '$2 != $3 { print $1 }' > "$work/figures/rerouted_nets.txt"
changed_nets=$(grep -o "length:[^=]*" <<< "$changed_ss" | sed 's/^length://')
tie_nets=$(sed -n 's/^\(spare_i[0-9]*\)_.*/\1_tie/p' "$used" | sort -u)
grep -vxF -f <(printf "%s\n" $changed_nets) "$work/figures/rerouted_nets.txt" \
    | grep -vF -f <(printf "%s\n" $tie_nets) > "$work/figures/rerouted_other.txt"
rerouted=$(wc -l < "$work/figures/rerouted_nets.txt")
rerouted_other=$(wc -l < "$work/figures/rerouted_other.txt")

# CLOCK SKEW
# The project's skew check on both databases with the extractions above, at CLOCK_SKEW_JOBS sessions at a time.
for state in input changed; do
    STAGE_DB=$work/$state.odb SPEF_DIR=$work/parasitics/$state scripts/clock_skew.sh > "$work/clock_skew_$state.log" 2>&1
    echo $? > "$work/clock_skew_$state.status"
done

skew_row() {
    awk -v corner="$2" '$1 == corner && $2 == "func" && NF >= 8 && $4 ~ /^[0-9]+$/ { print $4, $5, $6, $7; exit }' \
        "build/clock-skew/$(basename "$work")-$1/clock_skew.rpt"
}
insertion_row() {
    awk -v corner="$2" '/^Insertion delay/ { on = 1 } on && $1 == corner && $2 == "func" { print $4, $5; exit }' \
        "build/clock-skew/$(basename "$work")-$1/clock_skew.rpt"
}

# SPARE CHECK
scripts/spare_check.sh --used "$used" --islands "$islands" "$work/changed.odb" > "$work/spare_check.log" 2>&1
spare_status=$?

# ROUTE
violations=$(sed -n 's/^rehearsal: \([0-9]*\) routing violations.*/\1/p' "$route_log" | tail -1)
antenna_nets=$(sed -n 's/^rehearsal: \([0-9]*\) nets with antenna violations.*/\1/p' "$route_log" | tail -1)
antenna_first=$(sed -n 's/^rehearsal: round 1: \([0-9]*\) nets over an antenna ratio, \([0-9]*\) of them.*/\1 (\2 changed)/p' \
    "$route_log")
antenna_report=$(dirname "$route_log" | sed 's#/logs/#/reports/#')/6_rehearsal_antennas.log
[ -f "$antenna_report" ] || fail "no antenna report at $antenna_report"
antenna_list=$(sed -n 's/^Net: *//p' "$antenna_report" | tr '\n' ' ')

# REPORT
report=$work/report.txt
misses=()
{
    echo "input database:    $(realpath "$input")"
    echo "changed database:  $(realpath "$changed")"
    echo "parasitics:        flow/extract_corners.tcl (kit rules, max at ss, min at ff; tt takes the ss wires)"
    echo "used spares:       $(tr '\n' ' ' < "$used")"
    echo "route log:         $route_log"
    echo
    echo "metal only:        $cell_changes of $cells instance lines differ in master, place, orientation or status"
    echo "routing:           ${violations:-none read} violations after detailed routing"
    echo "rerouted nets:     $rerouted, of which $rerouted_other not connected to the change:" \
        "$(head -20 "$work/figures/rerouted_other.txt" | tr '\n' ' ')"
    echo "antennas:          ${antenna_first:-none read} nets over a ratio after the first route, ${antenna_nets:-none read} at the end: $antenna_list"
    echo
    printf "%-48s %12s %12s\n" figure before after
    for corner in ss ff; do
        before=$([ $corner = ss ] && echo "$input_ss" || echo "$input_ff")
        after=$([ $corner = ss ] && echo "$changed_ss" || echo "$changed_ff")
        for pin in $(tr ' ' '\n' <<< "$before" | sed -n 's/^leaf:\([^=]*\)=.*/\1/p'); do
            printf "%-48s %12s %12s\n" "$corner arrival at $pin (ns)" "$(field "leaf:$pin" "$before")" \
                "$(field "leaf:$pin" "$after")"
        done
        printf "%-48s %12s %12s\n" "$corner branch window, $(field branch_registers "$before") registers (ns)" \
            "$(field branch_min "$before") to $(field branch_max "$before")" \
            "$(field branch_min "$after") to $(field branch_max "$after")"
        printf "%-48s %12s %12s\n" "$corner new flop clock arrival (ns)" - "$(field flop_arrival "$after")"
        printf "%-48s %12s %12s\n" "$corner new flop clock slew (ns)" - "$(field flop_slew "$after")"
        printf "%-48s %12s %12s\n" "$corner new flop setup slack (ns)" - "$(field setup_slack "$after")"
        printf "%-48s %12s %12s\n" "$corner new flop hold slack (ns)" - "$(field hold_slack "$after")"
    done
    for net in $wire_nets; do
        printf "%-48s %12s %12s\n" "wire $net (um)" "$(field "length:$net" "$input_ss")" "$(field "length:$net" "$changed_ss")"
    done
    echo
    printf "%-48s %25s %25s\n" "clock_skew.sh, func" "before" "after"
    for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
        printf "%-48s %25s %25s\n" "$corner sinks, min, max, skew (ns)" "$(skew_row input $corner)" "$(skew_row changed $corner)"
        printf "%-48s %25s %25s\n" "$corner insertion delay (ns)" "$(insertion_row input $corner)" \
            "$(insertion_row changed $corner)"
    done
    echo
    for net in $(tr ' ' '\n' <<< "$changed_ss" | sed -n 's/^antenna_with:\([^=]*\)=.*/\1/p'); do
        echo "antenna check on $net: $(field "antenna_with:$net" "$changed_ss") violating nets with the island's" \
            "diode, $(field "antenna_without:$net" "$changed_ss") without it"
    done
    echo
    grep -h "^CLOCK SKEW" "$work/clock_skew_changed.log" | sed 's/^/after: /'
    grep -E "^(islands|ties|used|reach|SPARE CHECK)" "$work/spare_check.log"
} > "$report"

# VERDICT
# The specification's claims: no cell changes, a clean route, no antenna violation, the new flop inside the tree's
# window at ss and skew within its limit at every corner.
[ "$cell_changes" = 0 ] || misses+=("$cell_changes instance lines differ from the input database")
[ "$violations" = 0 ] || misses+=("${violations:-no count of} routing violations after detailed routing")
[ "$antenna_nets" = 0 ] || misses+=("${antenna_nets:-no count of} nets with antenna violations")
read -r input_min input_max <<< "$(insertion_row input ss_100C_1v60)"
flop_arrival=$(field flop_arrival "$changed_ss")
if [ -z "$input_min" ] || [ -z "$flop_arrival" ]; then
    misses+=("no insertion delay or flop arrival read at ss")
elif awk -v a="$flop_arrival" -v low="$input_min" -v high="$input_max" 'BEGIN { exit !(a < low || a > high) }'; then
    misses+=("new flop at $flop_arrival ns at ss, outside the tree's window $input_min to $input_max ns")
fi
[ "$(cat "$work/clock_skew_changed.status")" = 0 ] || misses+=("clock_skew.sh on the changed database: $(grep -h "^CLOCK SKEW FAIL" "$work/clock_skew_changed.log" | head -3 | tr '\n' ' ')")
grep -q "^ties: 0 " "$work/spare_check.log" || misses+=("spare check: tie-off item with the used list: $(grep "^ties:" "$work/spare_check.log")")
! grep -q "^SPARE CHECK FAIL: used:" "$work/spare_check.log" || misses+=("spare check: $(grep "^SPARE CHECK FAIL: used:" "$work/spare_check.log")")

for miss in "${misses[@]}"; do
    echo "REHEARSAL FAIL: $miss" >> "$report"
done
[ ${#misses[@]} -eq 0 ] && echo "REHEARSAL PASS: metal only, routed clean, no antenna violation, new flop inside the tree's window, skew within its limit" >> "$report"
cat "$report"
echo "report:            $report"
[ ${#misses[@]} -eq 0 ]
