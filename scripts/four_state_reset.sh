#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
    echo "usage: scripts/four_state_reset.sh DESIGN_JSON [RTL_ROOT]" >&2
    echo "RTL_ROOT holds the files that DESIGN_JSON lists, by default the checkout" >&2
    exit 2
fi
design=$1
root=${2:-.}
if [ ! -f "$design" ]; then
    echo "reset check: FAIL, no design description $design"
    exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
work=${RESET_WORK:-build/scripts/four_state_reset}/$top
mkdir -p "$work"

sources=()
for file in $files; do
    sources+=("$root/$file")
done

# Icarus starts every register at x, and the models are the bench's own.
iverilog -g2012 -o "$work/reset.vvp" -s "${top}_reset_tb" \
    tb/common/icg_model.v rtl/macros/fakeregfile_64x64.v "${sources[@]}" "tb/reset/${top}_reset_tb.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "reset check: FAIL, compile"; exit 1; }
vvp -n "$work/reset.vvp" > "$work/reset.log" 2>&1 || true
grep "^reset check" "$work/reset.log" || tail -20 "$work/reset.log"
grep -q "^reset check: PASS" "$work/reset.log"
