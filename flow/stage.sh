#!/bin/bash
set -e
name=$1 previous=$2 inputs=$3 settings=$4 log=$5
shift 5
[ "$1" = "--" ] && shift

build=${FLOW_BUILD:-build/flow}
keys=$build/keys
mkdir -p "$keys" "$(dirname "$log")"

# KEY
# A hash of the previous step's key, the input files and the settings, so that a
# change anywhere upstream reruns every step after it, and dates do not count.
{
    [ -n "$previous" ] && cat "$keys/$previous.key"
    for file in $inputs; do
        [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
        sha256sum "$file"
    done
    echo "$settings"
} > "$keys/$name.inputs"
key=$(sha256sum < "$keys/$name.inputs" | cut -d' ' -f1)

if [ -f "$keys/$name.key" ] && [ "$(cat "$keys/$name.key")" = "$key" ] && [ -f "${STAGE_OUTPUT:-/}" ]; then
    echo "$name: up to date"
    exit 0
fi
rm -f "$keys/$name.key"

echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    echo "$name: failed, see $log" >&2
    tail -20 "$log" >&2
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$key" > "$keys/$name.key"

# run log: stage, figures that the step printed, time
figures=$(grep -h '^figures:' "$log" | tail -1 | sed 's/^figures: *//')
printf '%s %-13s %s time_s %d\n' "$(date '+%F %T')" "$name" "${figures:--}" "$seconds" >> "$build/runs.txt"
echo "$name: done in ${seconds} s ${figures:+($figures)}"
