#!/bin/bash
# Flow stage runner

set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command for $name" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "== $name: input $input is missing" >&2
        exit 2
    fi
done

stamps=$FLOW_BUILD/stamps
logs=$FLOW_BUILD/logs
mkdir -p "$stamps" "$logs"

# Take the build's lock, so that two runs in one build wait for each other
exec 9> "$FLOW_BUILD/stage.lock"
flock 9

# Checksum the inputs' contents and the command. The stage reruns when this
# differs from the stamp of its last good run, whatever the files' dates.
sum=$(
    for input in "${inputs[@]}"; do
        echo "$input $(sha256sum < "$input")"
    done
    echo "$*"
)
sum=$(echo "$sum" | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$name.sum" ] && [ "$(cat "$stamps/$name.sum")" = "$sum" ] && [ -e "$output" ]; then
    echo "== $name: up to date"
    exit 0
fi

# Run and stamp
echo "== $name: running, log in $logs/$name.log"
rm -f "$stamps/$name.sum"
start=$(date +%s)
"$@" 2>&1 | tee "$logs/$name.log"
if [ ! -e "$output" ]; then
    echo "== $name: failed, $output was not written" >&2
    exit 1
fi
echo "$sum" > "$stamps/$name.sum"
echo "== $name: done in $(( $(date +%s) - start )) s"
