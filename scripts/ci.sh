#!/usr/bin/env bash
# Runs the CI steps, keeps going after a failure, and ends with a count. Steps that share no
# inputs or outputs run side by side as five chains; the steps of a chain run in turn, since
# each reads what the one before it built. Threads are pinned so that the chains together fit
# the machine's 15 cores. The top's function run is the longest chain (879 s on four cores, in a
# fresh clone, with the other chains ending by 610 s), so it takes seven cores, the slice's three,
# the slice's placement four, and the top's synthesis and the model tests one each.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# step NAME COMMAND...: runs one step, writes its log and its result (PASS or FAIL with seconds)
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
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

# Every step, in the order of the report. A step that leaves no result counts as failed.
STEPS=(model_tests slice_clock status_crossing slice_function top_function slice_place slice_floorplan_check
    slice_early top_synth top_early)

# FUNCTION
function_model() {
    step model_tests python3 -m pytest -q model/tests
    step slice_clock make scripts-slice-clock
    step status_crossing make scripts-status-crossing
}
function_slice() {
    step slice_function verdict build/ci/slice_function.out signoff run signoff/wb_slice.toml -j 3 \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci_wb_slice_function
}
function_top() {
    step top_function verdict build/ci/top_function.out signoff run signoff/kunzite_wb.toml -j 7 \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci_kunzite_wb_function
}

# FLOW OF THE SLICE THROUGH GLOBAL PLACEMENT
flow_slice() {
    step slice_place make slice-place SLICE_THREADS=4
    step slice_floorplan_check make slice-check SLICE_THREADS=4
    step slice_early verdict build/ci/slice_early.out signoff run signoff/wb_slice.toml -j 2 \
        --early build/slice/5_global_place.odb --out build/signoff/ci_wb_slice_early
}

# TOP CONSTRAINTS ON ITS NETLIST
flow_top() {
    step top_synth make top-synth TOP_THREADS=1
    step top_early verdict build/ci/top_early.out signoff run signoff/kunzite_wb.toml -j 2 \
        --early build/top/1_synth.v --out build/signoff/ci_kunzite_wb_early
}

# The build stamps are written once, before the chains start, so that no two chains write one.
make stamps >build/ci/stamps.log 2>&1 || { echo "FAIL stamps"; tail -25 build/ci/stamps.log; exit 1; }

start=$SECONDS
pids=()
for chain in function_model function_slice function_top flow_slice flow_top; do
    $chain &
    pids+=($!)
done
wait "${pids[@]}"

passed=0
failed=0
for name in "${STEPS[@]}"; do
    if grep -q "^PASS" build/ci/$name.result 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "failed: $name"
        tail -25 build/ci/$name.log 2>/dev/null || echo "(no log)"
    fi
done
echo "$passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
