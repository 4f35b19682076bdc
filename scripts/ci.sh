#!/usr/bin/env bash
# Runs every continuous-integration step, the layout in the background beside the benches.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# LAYOUT, BOTH LEVELS TO GDS, IN THE BACKGROUND
( make part-gds top-gds > "$LOGS/layout.log" 2>&1; echo $? > "$LOGS/layout.rc" ) &
layout=$!

# MODEL, CASES AND BENCHES
step model-tests make test-model
step cases-current make check-cases
step bench make bench
step coverage make coverage
step bench-four-state make sim-bench
step ring-description make check-icl-selftest check-icl
step mutants make mutants

# LAYOUT CHECKS
wait $layout
if [ "$(cat "$LOGS/layout.rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  layout"
else
    failed=$((failed + 1))
    failures+=(layout)
    echo "FAIL  layout, last lines of $LOGS/layout.log:"
    tail -n 25 "$LOGS/layout.log" | sed 's/^/      /'
fi
step floorplan make check-floorplan-selftest check-floorplan
step slack make check-slack-selftest check-slack check-routed fill-timing-selftest
step early make early
step equivalence make equivalence

echo "failed steps: ${failures[*]:-none}"
echo "CI: $passed passed, $failed failed"
[ "$failed" = 0 ]
