#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
    local label=$1 want_status=$2 want_attempts=$3 status attempts
    shift 3
    : > "$work/attempts"
    rm -f "$work/nets"
    flow/access_retry.sh "$work/nets" "$@" > "$work/out" 2>&1
    status=$?
    attempts=$(grep -c . "$work/attempts")
    if [ "$status" -eq "$want_status" ] && [ "$attempts" -eq "$want_attempts" ]; then
        echo "PASS $label: status $status after $attempts attempts"
    else
        echo "FAIL $label: status $status after $attempts attempts, expected $want_status after $want_attempts"
        cat "$work/out"
        failures=$((failures + 1))
    fi
}

# CASES
# Each fake round records its attempt number; the listed nets come from ACCESS_NETS_FILE as the rounds see it.
expect "failure without a listed net" 3 1 \
    bash -c 'echo "$1" >> "$0"; exit 3' "$work/attempts" @ATTEMPT@
expect "one listed net, then a pass" 0 2 \
    bash -c 'echo "$1" >> "$0"; if [ "$1" -eq 1 ]; then echo net_a >> "$ACCESS_NETS_FILE"; exit 1; fi; exit 0' \
    "$work/attempts" @ATTEMPT@
expect "a new net every attempt" 1 4 \
    bash -c 'echo "$1" >> "$0"; echo "net_$1" >> "$ACCESS_NETS_FILE"; exit 1' "$work/attempts" @ATTEMPT@
expect "no command" 2 0

if [ $failures -ne 0 ]; then
    echo "test_access_retry: $failures cases failed"
    exit 1
fi
echo "test_access_retry: 4 cases passed"
