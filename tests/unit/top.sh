#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"

# Two aborts a few core cycles apart meet the converter edge in some phases only, so those tests run at ten
# converter phases (ps) half a core cycle apart.
runs=()
for test in abort_pair abort_pair_early; do
  for phase in 3100 9350 15600 21850 28100 34350 40600 46850 53100 59350; do
    runs+=("$test $phase")
  done
done
for test in tail_refused tail_early conv_reset_tail conv_reset_tail_pair capture_reset read_hold read_hold_auto; do
  runs+=("$test 3100")
done

status=0
lanes="${*:-1 4}"
for count in $lanes; do
  out=build/unit/top/lanes$count
  mkdir -p "$out"

  start=$SECONDS
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GLANES="$count" --top-module top_tb -Mdir "$out/obj" -o top_tb \
    tests/unit/top_tb.sv $files tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
    "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  echo "LANES=$count: built in $((SECONDS - start)) s"

  start=$SECONDS
  for run in "${runs[@]}"; do
    set -- $run
    log="$out/$1_phase$2.log"
    # The macro model reports every access, so its lines are left out of the log.
    "$out/obj/top_tb" "+test=$1" "+phase=$2" 2>&1 | grep -v " Reading \| Writing " > "$log" || true
    grep -E "^ERROR|%Error|Assertion failed" "$log" | head -10 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|%Error|Assertion failed" "$log"; then
      echo "LANES=$count $1, phase $2 ps: pass"
    else
      echo "LANES=$count $1, phase $2 ps: FAIL"
      status=1
    fi
  done
  echo "LANES=$count: ran in $((SECONDS - start)) s"
done
exit $status
