#!/usr/bin/env bash
# CI phases with their wall and CPU time
set -euo pipefail

summary=()
for target in "$@"; do
    echo "=== phase $target"
    start=$(date +%s.%N)
    times=$(mktemp)
    /usr/bin/time -o "$times" -f "%U %S" make --no-print-directory "$target" || {
        echo "=== phase $target FAILED"
        exit 1
    }
    cpu=$(tail -n 1 "$times")
    rm -f "$times"
    end=$(date +%s.%N)
    line=$(awk -v name="$target" -v start="$start" -v end="$end" -v cpu="$cpu" \
        'BEGIN { split(cpu, t, " "); printf "%-22s wall %7.1f s   cpu %7.1f s", name, end - start, t[1] + t[2] }')
    echo "=== phase $line"
    summary+=("$line")
done

echo "=== summary"
printf '%s\n' "${summary[@]}"
