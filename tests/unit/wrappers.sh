#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/wrappers
mkdir -p "$out"
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module wrappers_tb -Mdir "$out/obj" -o wrappers_tb \
  tests/unit/wrappers_tb.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
  rtl/sram_512x32.sv tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
  "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The macro model reports every access, so its lines are left out of the log.
"$out/obj/wrappers_tb" | grep -v " Reading \| Writing " > "$out/run.log" || true
grep -E "^ERROR|%Error" "$out/run.log" | head -20 || true
grep -E "^BENCH" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && ! grep -qE "^BENCH FAIL|%Error" "$out/run.log"
