#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

cannot_run() {
    echo "SPARE CHECK FAIL: cannot run: $*"
    exit 2
}

# A layout made from an earlier island list is checked against that list with --islands. A metal-only change
# names the spares that it uses with --used, one instance a line.
frozen=""
used=""
islands=flow/spare_islands.txt
while [ $# -gt 1 ]; do
    case $1 in
        --against) frozen=$2 ;;
        --used) used=$2 ;;
        --islands) islands=$2 ;;
        *) break ;;
    esac
    shift 2
done
[ $# -eq 1 ] || cannot_run "usage: scripts/spare_check.sh [--against FROZEN_DB] [--used LIST] [--islands LIST] DATABASE"
database=$1
[ -f "$database" ] || cannot_run "no database at $database"
[ -z "$frozen" ] || [ -f "$frozen" ] || cannot_run "no frozen database at $frozen"
[ -z "$used" ] || [ -f "$used" ] || cannot_run "no list of used spares at $used"
command -v openroad > /dev/null || cannot_run "openroad is not on PATH"
[ -f "$islands" ] || cannot_run "no island list at $islands"
name=$(echo "$database" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.[^./]+$#\2-\4#; s#^.*/##; s#\.[^.]*$##')
out=build/spare_check/$name
rm -rf "$out"
mkdir -p "$out"

# FROZEN SPARES
frozen_env=()
if [ -n "$frozen" ]; then
    DATABASE=$frozen ISLANDS=$islands STATE_OUTPUT=$out/frozen_spares.txt \
        openroad -no_init -no_splash -exit -threads 1 scripts/spare_check.tcl > "$out/frozen.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^spare_check: [0-9]* spares written" "$out/frozen.log"; then
        tail -5 "$out/frozen.log"
        cannot_run "the spares of $frozen were not read (exit $status, log $out/frozen.log)"
    fi
    frozen_env=(FROZEN_STATE=$out/frozen_spares.txt)
fi

# CHECK
env DATABASE="$database" ISLANDS=$islands REACH_LIST=$out/out_of_reach.txt USED_LIST="$used" "${frozen_env[@]}" \
    openroad -no_init -no_splash -exit -threads 1 scripts/spare_check.tcl > "$out/check.log" 2>&1
status=$?
grep -E "^(islands|banned|ties|used|placement|channels|clearance|reach|against|SPARE CHECK)" "$out/check.log"
echo "database: $database${frozen:+, against $frozen}${used:+, used spares in $used}; log $out/check.log"

# A verdict must match the exit code, so that a crash or a cut log is never read as a pass.
case $status in
    0)
        grep -q "^SPARE CHECK PASS$" "$out/check.log" && ! grep -q "^SPARE CHECK FAIL" "$out/check.log" \
            || cannot_run "openroad ended without a verdict"
        exit 0
        ;;
    1)
        grep -q "^SPARE CHECK FAIL: " "$out/check.log" || cannot_run "openroad failed without a verdict"
        exit 1
        ;;
    2)
        exit 2
        ;;
    *)
        tail -5 "$out/check.log"
        cannot_run "openroad stopped with exit code $status"
        ;;
esac
