#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes="${*:-1 2 3 4}"
for count in $lanes; do
  out=build/unit/adapt/lanes$count
  mkdir -p "$out"

  # Flops and memories start from random values, so that nothing depends on an initial state.
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -GLANES="$count" --top-module adapt_tb -Mdir "$out/obj" -o adapt_tb \
    tests/unit/adapt_tb.sv rtl/adapt.sv rtl/adapt_capture.sv rtl/basis.sv rtl/correlation_lane.sv \
    rtl/accumulator_bank.sv rtl/expansion.sv rtl/clock_gate.sv rtl/sram_512x32.sv \
    tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

  # The macro model reports every access, so its lines are left out of the log.
  "$out/obj/adapt_tb" +dump +verilator+rand+reset+2 "+verilator+seed+$((count * 7 + 1))" | grep -v " Reading \| Writing " > "$out/run.log" || true
  echo "LANES=$count"
  grep -E "BENCH FAIL|Assertion|%Error" "$out/run.log" | head -20 || true
  grep -E "busy for|delay line|^BENCH" "$out/run.log"
  if ! grep -q "^BENCH PASS" "$out/run.log" || grep -qE "BENCH FAIL|Assertion failed|%Error" "$out/run.log"; then
    exit 1
  fi
  python3 tests/unit/adapt_check.py "$out/run.log"
done
