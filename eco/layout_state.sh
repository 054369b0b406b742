#!/usr/bin/env bash
# The check that sources this file defines fail.
layout_state() {
    local database=$1 out=$2
    [ -f "$database" ] || fail "no database at $database"
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    rm -rf "$out"
    mkdir -p "$out"
    local status=0
    DATABASE=$database OUT=$out openroad -exit -no_init -no_splash -threads 1 eco/layout_state.tcl \
        > "$out/state.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q "^LAYOUT STATE WRITTEN" "$out/state.log"; then
        grep -h "^LAYOUT STATE FAIL" "$out/state.log" || tail -20 "$out/state.log"
        fail "the layout state of $database was not written (exit code $status)"
    fi
    for file in masters macros grid; do
        [ -s "$out/$file.txt" ] || fail "no $file.txt written for $database"
    done
}
