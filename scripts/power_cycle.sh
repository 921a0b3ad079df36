#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
    echo "usage: scripts/power_cycle.sh TOP_NETLIST [RTL_ROOT]" >&2
    echo "RTL_ROOT holds the slice RTL, by default the checkout" >&2
    exit 2
fi
netlist=$1
root=${2:-.}
work=${POWER_WORK:-build/scripts/power_cycle}
if [ ! -f "$netlist" ]; then
    echo "power cycle: FAIL, no netlist $netlist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The stock flops switch with no delay, so a bit would race through a flop behind a clock gate
# in the same time step. Their outputs get 20 ps here.
if [ -z "${FLOW_HOME:-}" ]; then
    echo "power cycle: FAIL, FLOW_HOME is not set, so the cell models cannot be found"
    exit 1
fi
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' \
    "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/cells.v"
cat "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v >> "$work/cells.v"

# Only RVT models exist, and the threshold flavours share their function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
if ! grep -q "^module kunzite_wb(" "$work/netlist.v"; then
    echo "power cycle: FAIL, $netlist holds no kunzite_wb module"
    exit 1
fi

# SLICES
# The top netlist keeps each slice as an instance. The slices are simulated from their RTL, or
# from the slice netlist named by POWER_SLICE_NETLIST. The RTL takes its clock gate wrapper from
# the top netlist, which builds it on the ICG cell.
sources=()
if [ -n "${POWER_SLICE_NETLIST:-}" ]; then
    if [ ! -f "$POWER_SLICE_NETLIST" ]; then
        echo "power cycle: FAIL, no slice netlist $POWER_SLICE_NETLIST"
        exit 1
    fi
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$POWER_SLICE_NETLIST" > "$work/slice.v"
    sources+=("$work/slice.v")
else
    slices=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("kw_clock_gate.v")))' \
        designs/wb_slice.json)
    for file in $slices; do
        sources+=("$root/$file")
    done
fi

# SIMULATION
iverilog -g2012 -o "$work/power.vvp" -s kunzite_wb_power_tb \
    tb/common/ddr5_checker.sv tb/power/kunzite_wb_power_tb.v "$work/netlist.v" "$work/cells.v" \
    rtl/macros/fakeregfile_64x64.v "${sources[@]}" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "power cycle: FAIL, compile"; exit 1; }
start=$(date +%s)
timeout 2400 vvp -n "$work/power.vvp" > "$work/power.log" 2>&1 || true
echo "simulation: $(( $(date +%s) - start )) s" >> "$work/power.log"
if ! grep "^power cycle" "$work/power.log"; then
    tail -20 "$work/power.log"
    echo "power cycle: FAIL, no verdict in $work/power.log"
    exit 1
fi
grep -q "^power cycle: PASS" "$work/power.log"
