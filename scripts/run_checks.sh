#!/bin/bash
# Runs named checks side by side, logs each to build/checks, and closes with a pass and fail count.
mkdir -p build/checks
names=()
pids=()
starts=()
while [ $# -ge 2 ]; do
    names+=("$1")
    starts+=("$(date +%s)")
    bash -c "$2" > "build/checks/$1.log" 2>&1 &
    pids+=($!)
    shift 2
done

passed=0
failed=0
failures=""
for index in "${!names[@]}"; do
    name=${names[$index]}
    if wait "${pids[$index]}"; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$result $name (ended after $(( $(date +%s) - ${starts[$index]} )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 25 "build/checks/$name.log" | sed 's/^/    /'
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
