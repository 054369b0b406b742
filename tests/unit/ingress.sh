#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/ingress
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal --top-module ingress_tb -Mdir "$out/obj" -o ingress_tb \
  tests/unit/ingress_tb.sv rtl/ingress.sv rtl/register_file.sv rtl/read_engine.sv rtl/clock_gate.sv \
  tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/ingress_tb" > "$out/run.log" 2>&1 || true
grep -E "^(test|ERROR)" "$out/run.log" | head -60 || true
if tail -n 5 "$out/run.log" | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" "$out/run.log"; then
  echo "ingress: pass"
else
  tail -n 5 "$out/run.log"
  echo "ingress: FAIL"
  exit 1
fi
