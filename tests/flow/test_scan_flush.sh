#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
input=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

netlist=$input
if [[ $input == *.odb ]]; then
    netlist=$work/netlist.v
    DATABASE=$input NETLIST=$netlist openroad -exit -no_init -no_splash -threads 2 scripts/netlist_from_db.tcl \
        > "$work/netlist.log" 2>&1 || { cat "$work/netlist.log"; echo "TEST FAIL: no netlist written from $input"; exit 1; }
fi

# DAMAGED COPIES
# One chain cut, and one flop that leaves shift mode. The flush must fail on each and name the chain.
status=0
for case in "cut_link --cut-link 2" "shift_off --shift-off 5"; do
    set -- $case
    python3 tests/flow/damage_netlist.py "$netlist" "$work/$1.v" "$2" "$3" || { echo "TEST FAIL: no damaged copy"; exit 1; }
    if scripts/scan_flush.sh "$work/$1.v" > "$work/$1.log" 2>&1; then
        cat "$work/$1.log"
        echo "TEST FAIL: the scan flush passed the $1 copy"
        exit 1
    fi
done

for expected in "cut_link:ERROR: chain 2: .* reaches no scan input and no scan_out port" \
                "cut_link:SCAN FLUSH FAIL: the chains of .* could not be traced" \
                "shift_off:^chain 5: [0-9]+ flops, [0-9]+ of [0-9]+ bits wrong" \
                "shift_off:^SCAN FLUSH FAIL: 1 of 9 chains wrong"; do
    if grep -qE "${expected#*:}" "$work/${expected%%:*}.log"; then
        echo "seen in ${expected%%:*}: $(grep -E "${expected#*:}" "$work/${expected%%:*}.log" | head -1)"
    else
        echo "missing in ${expected%%:*}: ${expected#*:}"
        status=1
    fi
done
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
