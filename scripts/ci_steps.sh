#!/usr/bin/env bash
# Runs each landing step in turn, keeps going after a failure, and ends with
# a count line; the exit status is that of the worst step. A step named
# LEVEL:TARGET makes TARGET with PART=LEVEL, and steps joined by + run side
# by side, each with its own log and verdict.
set -u
mkdir -p build/ci
passed=0
failed=0

# make_step STEP: makes one step into its log and leaves its exit status
make_step() {
    local step=$1 target=${1#*:} part=
    [ "$target" = "$step" ] || part=${step%%:*}
    make --no-print-directory PART="$part" "$target" > "build/ci/${step/:/-}.log" 2>&1
}

for group in "$@"; do
    start=$(date +%s)
    IFS=+ read -r -a steps <<< "$group"
    pids=()
    for step in "${steps[@]}"; do
        make_step "$step" &
        pids+=($!)
    done
    for i in "${!steps[@]}"; do
        step=${steps[$i]}
        log="build/ci/${step/:/-}.log"
        if wait "${pids[$i]}"; then
            status=pass
            passed=$((passed + 1))
        else
            status=FAIL
            failed=$((failed + 1))
        fi
        echo "$status $step ($(( $(date +%s) - start )) s, log $log)"
        if [ "$status" = FAIL ]; then
            tail -n 25 "$log" | sed 's/^/    /'
        fi
    done
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
