#!/usr/bin/env bash
# Runs a routing round (the post-route repair round or an ECO round) up to four times, each in a session of its
# own. A round that stops on a pin without an access point (DRT-1231) appends the pin's net to NETS_FILE and
# writes no database (flow/access_nets.tcl); the next session takes that net's wires off before routing. The
# round is repeated only when its session added a net to the list, so any other failure stops here with the
# round's own exit status. Every @ATTEMPT@ in the command becomes the attempt's number, which keeps each
# session's log.
#
# Usage: flow/access_retry.sh NETS_FILE COMMAND [ARGUMENT...]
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
