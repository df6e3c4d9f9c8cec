#!/bin/bash
# Runs named checks in order, logs each to build/checks, and closes with a pass and fail count.
mkdir -p build/checks
passed=0
failed=0
failures=""
while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    start=$(date +%s)
    if bash -c "$command" > "build/checks/$name.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "$result $name ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 25 "build/checks/$name.log" | sed 's/^/    /'
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
