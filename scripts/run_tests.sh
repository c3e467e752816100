#!/bin/bash
# CI test sequence
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: running $name"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -25 "build/ci/$name.log"
    fi
}

mkdir -p build/ci

# Reference model and committed cases
step model make model

# Bench and mutants on the RTL
step bench make mutants

# Partition through placement, then the floorplan and scan check
step part-place make part-place
step part-check make part-check

# Constraints of both levels before routing
step early make early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
