#!/usr/bin/env bash
# Runs each CI step in turn, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -25 "$log"
    fi
}

# verdict LOG: a signoff run passes here when its verdict is PASS, OPEN or PARTIAL
verdict() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    tail -1 "$log"
    [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# FUNCTION
step model_tests python3 -m pytest -q model/tests
step slice_clock make scripts-slice-clock
step slice_function verdict build/ci/slice_function.out signoff run signoff/wb_slice.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_wb_slice_function
step top_function verdict build/ci/top_function.out signoff run signoff/kunzite_wb.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_kunzite_wb_function

# FLOW OF THE SLICE THROUGH GLOBAL PLACEMENT
step slice_place make slice-place
step slice_floorplan_check make slice-check
step slice_early verdict build/ci/slice_early.out signoff run signoff/wb_slice.toml \
    --early build/slice/5_global_place.odb --out build/signoff/ci_wb_slice_early

# TOP CONSTRAINTS ON ITS NETLIST
step top_synth make top-synth
step top_early verdict build/ci/top_early.out signoff run signoff/kunzite_wb.toml \
    --early build/top/1_synth.v --out build/signoff/ci_kunzite_wb_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
