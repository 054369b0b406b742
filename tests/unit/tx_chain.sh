#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/tx_chain
mkdir -p "$out"
python3 tests/unit/tx_chain_vectors.py "$out"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tx_chain_tb -Mdir "$out/obj" -o tx_chain_tb \
  tests/unit/tx_chain_tb.sv rtl/mapper.sv rtl/ifft.sv rtl/shaper.sv rtl/clock_gate.sv rtl/sram_256x32.sv \
  tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

status=0
for test in chain direct hold abort underrun; do
  # The macro model reports every access, so its lines are left out of the log.
  "$out/obj/tx_chain_tb" "+vectors=$out" "+test=$test" | grep -v " Reading \| Writing " > "$out/$test.log" || true
  grep -E "^(LATENCY|ERROR)" "$out/$test.log" | head -40 || true
  if grep -q "^BENCH PASS" "$out/$test.log" && ! grep -q "^BENCH FAIL" "$out/$test.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    status=1
  fi
done
exit $status
