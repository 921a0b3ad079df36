#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
work=${SLICE_CLOCK_WORK:-build/scripts/slice_clock}
rm -rf "$work"
mkdir -p "$work"

# The copies exist by these names only in the RTL, and the sign-off's mutants build a flattened
# design, so the check is bound into the RTL here, with the same simulator as the sign-off bench.
if ! command -v verilator > /dev/null; then
    echo "slice clock check: FAIL, verilator is not installed"
    exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "slice clock check: FAIL, no RTL list in design.json"
    exit 1
}
bench="tb/common/icg_model.v rtl/macros/fakeregfile_64x64.v tb/common/ddr5_checker.sv tb/top/kw_tb_phy.sv
    tb/top/kunzite_wb_tb.sv tb/top/kw_tb_slice_clock_check.sv"

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module kunzite_wb_tb --Mdir "$work/obj" -o sim $bench $rtl > "$work/build.log" 2>&1; then
    tail -10 "$work/build.log"
    echo "slice clock check: FAIL, the bench does not build"
    exit 1
fi

# RUNS
failed=0
for test in power ctlreset; do
    timeout 1200 "$work/obj/sim" +test=$test +period_ns=1.25 > "$work/$test.log" 2>&1
    if grep -q "^BENCH PASS" "$work/$test.log"; then
        echo "$test: $(grep -m1 '^BENCH PASS' "$work/$test.log")"
    else
        failed=1
        grep -m3 -E "^ERROR|^BENCH" "$work/$test.log" || tail -3 "$work/$test.log"
        echo "$test: no BENCH PASS in $work/$test.log"
    fi
done
if [ $failed -eq 0 ]; then
    echo "slice clock check: PASS, power and ctlreset with the eight enable copies checked"
else
    echo "slice clock check: FAIL"
    exit 1
fi
