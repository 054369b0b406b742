#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "XCHECK FAIL: $*" >&2
    exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: scripts/xcheck.sh NETLIST [CORE_CYCLES] (gate-level Verilog, or an OpenROAD .odb)"
input=$1
cycles=${2:-400}
[ -f "$input" ] || fail "no netlist at $input"
[[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -gt 0 ] || fail "CORE_CYCLES must be a positive count"
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no sky130_fd_sc_hd Verilog models under PDK_ROOT"
# Outputs are named by the build folder's first level and the file (flow-6_final, eco-6_final), so that the
# frozen and ECO databases keep their own folders.
name=$(echo "$input" | sed -E 's#^(.*/)?build/([^/]+)/(.*/)?([^/]+)\.[^./]+$#\2-\4#; s#^.*/##; s#\.[^.]*$##')
out=build/xsim/xcheck/$name
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# NETLIST
netlist=$input
if [[ $input == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    netlist=$out/$name.v
    DATABASE=$input NETLIST=$netlist openroad -exit -no_init -no_splash -threads 2 scripts/netlist_from_db.tcl \
        > "$out/netlist.log" 2>&1 || { tail -20 "$out/netlist.log"; fail "no netlist written from $input"; }
fi

# FOUR-STATE SIMULATION
# Flops change 1 ns after their clock edge, as in the scan flush, and start unknown.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/gate/xcheck_tb.v tests/gate/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/gate/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the netlist did not build in Icarus"; }
if grep -qi "warning" "$out/build.log"; then
    grep -i "warning" "$out/build.log" | head -20
    fail "Icarus warned while building the netlist"
fi

status=0
timeout 3600 vvp -n "$out/xcheck.vvp" "+cycles=$cycles" > "$out/run.log" 2>&1 || status=$?
grep -v "\$finish called" "$out/run.log" || true
[ $status -eq 0 ] || fail "the simulation stopped with exit code $status"
grep -q "ERROR" "$out/run.log" && fail "the simulator reported an error"
grep -q "^XCHECK CONTROL PASS" "$out/run.log" || fail "a control output is unknown after reset"
grep -q "^XCHECK DATA PASS" "$out/run.log" || fail "a data output is unknown after reset"
echo "XCHECK PASS: $netlist, $((SECONDS - start)) s"
