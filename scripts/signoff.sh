#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command at each and then the project's own checks.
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

# verdict NAME CONFIG: the run passes here only on SIGNOFF PASS; OPEN is listed as open
verdict() {
    local name=$1
    signoff run "$2" > $log_dir/$name.out 2>&1
    tail -1 $log_dir/$name.out
    grep -q "^SIGNOFF PASS" $log_dir/$name.out
}

# SLICE
step slice_build make slice-gds slice-views slice-route-image
step slice_signoff verdict slice_signoff signoff/wb_slice.toml

# TOP
step top_build make top-gds top-views top-route-image
step top_signoff verdict top_signoff signoff/kunzite_wb.toml

# OWN CHECKS
step scripts make scripts

for name in "${failed[@]}"; do
    echo "not passed: $name"
done
[ ${#failed[@]} -eq 0 ]
