#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build() {
  local count=$1
  local out=build/unit/accumulator_bank/lanes$count
  mkdir -p "$out"
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -GLANES="$count" --top-module accumulator_bank_tb -Mdir "$out/obj" -o accumulator_bank_tb \
    tests/unit/accumulator_bank_tb.sv rtl/accumulator_bank.sv rtl/clock_gate.sv \
    tests/unit/sky130_fd_sc_hd__sdlclkp_2.sv \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
}

run() {
  local count=$1
  local spacing=$2
  local ahead=${3:-0}
  local keep=${4:-0}
  local log=build/unit/accumulator_bank/lanes$count/spacing$spacing-ahead$ahead-keep$keep.log
  local args=(+verilator+rand+reset+2 "+verilator+seed+$((count * 5 + 3))" "+ahead=$ahead" "+keep_engine=$keep")
  if [ "$spacing" != default ]; then
    args+=("+spacing=$spacing")
  fi
  build/unit/accumulator_bank/lanes$count/obj/accumulator_bank_tb "${args[@]}" > "$log" 2>&1 || true
  echo "$log"
}

lanes="${*:-1 2 3 4}"
for count in $lanes; do
  build "$count"

  # The lanes' own spacing, and four steps, the shortest that needs no bypass.
  for spacing in default 4; do
    log=$(run "$count" "$spacing")
    grep -E "reads checked|engine off|^BENCH" "$log"
    if ! grep -q "^BENCH PASS" "$log" || grep -qE "BENCH FAIL|Assertion failed|%Error" "$log"; then
      grep -E "BENCH FAIL|Assertion|%Error" "$log" | head -20
      exit 1
    fi
  done

  # Three steps put each write into the next read of its word, which the bank's check must report.
  log=$(run "$count" 3)
  if grep -q "^BENCH PASS" "$log" || ! grep -q "Assertion failed in .*accumulator_bank_tb.dut" "$log"; then
    echo "LANES=$count: the read hazard check did not fire at a spacing of three steps" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  echo "LANES=$count spacing 3: read hazard check fired as expected"
  grep -m1 "Assertion failed" "$log"

  # Steps presented a cycle ahead of the schedule stand for a read that arrives a cycle early, which the
  # bench's own comparison must report.
  log=$(run "$count" default 1)
  if grep -q "^BENCH PASS" "$log" || ! grep -q "^BENCH FAIL cycle .* read" "$log"; then
    echo "LANES=$count: a read one cycle early was not reported" >&2
    tail -5 "$log" >&2
    exit 1
  fi
  echo "LANES=$count read one cycle early: reported as expected"
  grep -m1 "^BENCH FAIL" "$log"

  # With the engine left on, the writes and reads of the engine-off phase land, and the bench must report the
  # words, group registers and selects that they moved.
  log=$(run "$count" default 0 1)
  for change in "group registers changed" "term [0-9]+ (real|imaginary) word changed" "one-hot selects changed"; do
    if grep -q "^BENCH PASS" "$log" || ! grep -qE "^BENCH FAIL engine off: $change" "$log"; then
      echo "LANES=$count: engine left on, no report of '$change'" >&2
      tail -5 "$log" >&2
      exit 1
    fi
  done
  echo "LANES=$count engine left on: reported as expected"
  grep -E "^BENCH FAIL engine off" "$log" | head -3
done
