#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -gt 1 ]; then
    echo "usage: scripts/status_crossing.sh [RTL_ROOT]" >&2
    echo "RTL_ROOT holds rtl/ of the design to check, by default the checkout" >&2
    exit 2
fi
root=${1:-.}
work=${STATUS_CROSSING_WORK:-build/scripts/status_crossing}
seeds=${STATUS_CROSSING_SEEDS:-1 2 3 4 5}
run_us=${STATUS_CROSSING_US:-100}
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "status crossing: FAIL, $tool is not installed"
        exit 1
    fi
done
rtl="$root/rtl/lib/kw_clock_gate.v $root/rtl/lib/kw_reset_sync.v $root/rtl/top/kw_ahb_regs.v $root/rtl/top/kw_config_ctl.v"
for file in $rtl; do
    if [ ! -f "$file" ]; then
        echo "status crossing: FAIL, no $file"
        exit 1
    fi
done

# An AHB block without the status handshake has one synchroniser for each status bit, and
# the bench then wires the status straight to it.
wiring=""
if ! grep -q "status_toggle" "$root/rtl/top/kw_ahb_regs.v"; then
    wiring="-DSTATUS_PER_BIT"
    echo "wiring: $root has one synchroniser for each status bit"
fi

# The synchroniser is the bench's own model, so rtl/lib/kw_sync.v is left out.
if ! iverilog -g2012 $wiring -o "$work/status_crossing.vvp" -s kw_status_crossing_tb \
        tb/cdc/kw_sync_model.v tb/cdc/kw_status_crossing_tb.sv tb/common/icg_model.v $rtl \
        > "$work/compile.log" 2>&1; then
    tail -10 "$work/compile.log"
    echo "status crossing: FAIL, the bench does not compile"
    exit 1
fi

# RUNS
# Two seeds at a time.
for seed in $seeds; do
    timeout 600 vvp -n "$work/status_crossing.vvp" +seed="$seed" +run_us="$run_us" > "$work/seed_$seed.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
done
wait

failed=""
reads=0
for seed in $seeds; do
    log="$work/seed_$seed.log"
    verdict=$(grep "^BENCH" "$log" | tail -1)
    grep -m1 "^power-up:" "$log" | sed "s/^/seed $seed /"
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
        count=$(sed -n "s/^seed $seed, [0-9]* us: \([0-9]*\) STATUS reads.*/\1/p" "$log")
        reads=$((reads + ${count:-0}))
        echo "seed $seed: PASS,$(grep -m1 "^seed " "$log" | cut -d: -f2-)"
    else
        failed="$failed $seed"
        grep -m3 -E "^(POWER-UP|NEVER HELD|STALE)" "$log"
        echo "seed $seed: ${verdict:-no verdict, see $log}"
    fi
done

if [ -z "$failed" ]; then
    echo "status crossing: PASS, $reads STATUS reads over seeds $seeds, $run_us us each"
else
    echo "status crossing: FAIL, seeds$failed (logs in $work)"
    exit 1
fi
