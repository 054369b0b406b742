#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/crossing
mkdir -p "$out"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module crossing_tb -Mdir "$out/obj" -o crossing_tb \
  tests/unit/crossing_tb.sv rtl/conv_fifo.sv rtl/obs_fifo.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
  rtl/reset_sync.sv tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Phases in ps of the converter clock against the core clock, one of them edge on edge.
status=0
for run in "0 1" "3125 2" "6250 3" "17300 4" "31250 5" "44100 6" "55000 7" "61000 8" \
           "7750 9" "9250 10" "13750 11" "16250 12"; do
  set -- $run
  log="$out/phase$1_seed$2.log"
  "$out/obj/crossing_tb" "+phase=$1" "+seed=$2" > "$log" 2>&1 || true
  grep -E "^ERROR|%Error" "$log" | head -10 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|%Error" "$log"; then
    echo "phase $1 ps, seed $2: pass ($(grep -E "PPDUs" "$log"))"
  else
    grep -E "^sweep" "$log" || true
    echo "phase $1 ps, seed $2: FAIL"
    status=1
  fi
done
exit $status
