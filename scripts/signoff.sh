#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command at each and then the project's own checks.
# Each step is a make target, so a stage or a sign-off run that has ended is not repeated while its
# inputs' content stands: a build folder kept from an earlier, stopped run carries on from there.
set -u
cd "$(dirname "$0")/.."
log_dir=build/signoff_logs
mkdir -p $log_dir

failed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >$log_dir/$name.log 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -5 $log_dir/$name.log
    fi
}

# verdict NAME: the run passes here only on SIGNOFF PASS; OPEN and FAIL are listed as not passed
verdict() {
    local out=$log_dir/$1.out
    [ -f "$out" ] || return 1
    tail -1 "$out"
    grep -q "^SIGNOFF PASS" "$out"
}

# SLICE, WITH THE TOP'S PLACEMENT BESIDE IT
# The top is placed on the views of the slice's clock-tree database while the slice routes, since
# their timing differs from the final views' by about 3 ps of insertion. The top's clock tree
# balances against the slice's insertion, so it waits for the final views. The slice's sign-off
# run then goes alongside the top's clock tree and global route, and the top's detailed route,
# which takes twelve threads and about 35 GB, starts once it has ended.
step slice_early_views make slice-early-views
step top_place make top-detail-place SLICE_VIEWS=build/slice/early_views TOP_THREADS=6 &
top_place=$!
step slice_build make slice-gds slice-views slice-route-image
wait $top_place
step slice_signoff_run make signoff-slice SIGNOFF_JOBS_SLICE=4 &
slice_run=$!
step top_groute make top-groute
wait $slice_run
step slice_signoff verdict wb_slice
step top_build make top-gds top-views top-route-image
step top_signoff_run make signoff-top
step top_signoff verdict kunzite_wb

# OWN CHECKS
step scripts make scripts

for name in "${failed[@]}"; do
    echo "not passed: $name"
done
[ ${#failed[@]} -eq 0 ]
