#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "access retry: usage: flow/access_retry.sh NETS_FILE COMMAND [ARGUMENT...]" >&2
    exit 2
fi
nets_file=$1
shift
mkdir -p "$(dirname "$nets_file")" || exit 2

count_nets() {
    if [ -f "$nets_file" ]; then
        grep -c . "$nets_file"
    else
        echo 0
    fi
}

attempts=4
for attempt in $(seq 1 $attempts); do
    before=$(count_nets)
    # Every @ATTEMPT@ becomes the attempt's number, so that each session keeps its own log.
    command=()
    for argument in "$@"; do
        command+=("${argument//@ATTEMPT@/$attempt}")
    done
    ACCESS_NETS_FILE=$nets_file "${command[@]}"
    status=$?
    if [ $status -eq 0 ]; then
        echo "access retry: round passed in attempt $attempt, $(count_nets) nets listed for pins without access points"
        exit 0
    fi
    # A session that stops on a pin without an access point (DRT-1231) lists the pin's net and writes no
    # database. Only then is the round run again, so any other failure ends here with the round's own status.
    after=$(count_nets)
    if [ "$after" -le "$before" ]; then
        echo "access retry: attempt $attempt failed with status $status and listed no new net; stopping" >&2
        exit $status
    fi
    echo "access retry: attempt $attempt stopped on pins without access points; $((after - before)) nets added" \
        "to $nets_file, whose wires the next session takes off"
done
echo "access retry: $attempts attempts stopped on pins without access points (list: $nets_file)" >&2
exit 1
