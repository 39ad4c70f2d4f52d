#!/usr/bin/env bash
# Runs each landing step in turn, keeps going after a failure, and ends with
# a count line; the exit status is that of the worst step.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()

for step in "$@"; do
    target=${step#*:}
    part=
    [ "$target" = "$step" ] || part=${step%%:*}
    log="build/ci/${step/:/-}.log"
    start=$(date +%s)
    if make --no-print-directory PART="$part" "$target" > "$log" 2>&1; then
        status=pass
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    echo "$status $step ($(( $(date +%s) - start )) s, log $log)"
    if [ "$status" = FAIL ]; then
        tail -n 25 "$log" | sed 's/^/    /'
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
