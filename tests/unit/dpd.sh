#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/dpd
mkdir -p "$out"
python3 tests/unit/dpd_vectors.py "$out"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-USERERROR \
  --top-module dpd_tb -Mdir "$out/obj" -o dpd_tb \
  tests/unit/dpd_tb.sv rtl/dpd.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
  tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The macro model reports every access, so its lines are left out of the log.
"$out/obj/dpd_tb" "+vectors=$out" | grep -v " Reading \| Writing " > "$out/run.log" || true
grep -E "^ERROR|Assertion|%Error" "$out/run.log" | head -40 || true
grep -E " checked|^BENCH" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -qE "^BENCH FAIL|Assertion failed|%Error" "$out/run.log"
