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

# DAMAGED COPY
# The flops behind dac_valid and sts_data[3] lose their reset.
python3 tests/flow/damage_netlist.py "$netlist" "$work/dac_valid.v" --unknown-output dac_valid \
    && python3 tests/flow/damage_netlist.py "$work/dac_valid.v" "$work/unknown_outputs.v" --unknown-output "sts_data[3]" \
    || { echo "TEST FAIL: no damaged copy"; exit 1; }
if scripts/xcheck.sh "$work/unknown_outputs.v" > "$work/xcheck.log" 2>&1; then
    cat "$work/xcheck.log"
    echo "TEST FAIL: the four-state check passed the damaged copy"
    exit 1
fi

status=0
for expected in "^control dac_valid: [0-9]+ of [0-9]+ samples unknown" \
                "^data    sts_data: [0-9]+ of [0-9]+ samples unknown, first at [0-9.]+ ns \([01]{28}x[01]{3}\)" \
                "^XCHECK CONTROL FAIL" \
                "^XCHECK DATA FAIL" \
                "XCHECK FAIL: a control output is unknown after reset"; do
    if grep -qE "$expected" "$work/xcheck.log"; then
        echo "seen: $(grep -E "$expected" "$work/xcheck.log" | head -1)"
    else
        echo "missing: $expected"
        status=1
    fi
done
[ $status -eq 0 ] && echo "TEST PASS" || { echo "TEST FAIL"; exit 1; }
