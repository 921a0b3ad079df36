#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
    echo "usage: scripts/scan_flush.sh DATABASE [BLOCK_DATABASE ...]" >&2
    echo "each block database is a hardened level that DATABASE instantiates" >&2
    exit 2
fi
level=$1
shift
work=${SCAN_WORK:-build/scripts/scan_flush}
rm -rf "$work"
mkdir -p "$work"

# NETLISTS AND CHAIN TABLES
tables=""
index=0
for database in "$@" "$level"; do
    out=$work/netlist$index
    if ! SCAN_DB=$database SCAN_OUT=$out SCAN_BLOCKS="$tables" \
        openroad -no_init -no_splash -exit scripts/scan_chains.tcl > "$out.log" 2>&1; then
        grep -E "FAIL|ERROR" "$out.log" || tail -20 "$out.log"
        echo "scan flush: FAIL, chains of $database could not be traced"
        exit 1
    fi
    grep "^scan:" "$out.log"
    tables="$tables $out/chains.txt"
    index=$((index + 1))
done
table=$out/chains.txt
top=$(awk 'NR == 1 {print $1}' "$table")
chains=$(grep -c . "$table")

# CELL MODELS
# The stock flops switch with no delay, so a bit would race through a flop behind a clock gate
# in the same time step. Their outputs get 20 ps here.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' \
    "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/cells.v"
cat "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell/empty.v" >> "$work/cells.v"

# Only RVT models exist, and the threshold flavours share their function.
cat "$work"/netlist*/*.v | sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' > "$work/netlist.v"

# SIMULATION
defines="-DDUT=$top -DCHAINS=$chains -DCHAIN_FILE=\"$table\""
if grep -q "input test_mode;" "$work/netlist.v"; then
    defines="$defines -DCLUSTER"
fi
iverilog -g2012 $defines -o "$work/flush.vvp" \
    tb/scan/scan_flush_tb.v "$work/netlist.v" "$work/cells.v" rtl/macros/fakeregfile_64x64.v \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; echo "scan flush: FAIL, compile"; exit 1; }
vvp -n "$work/flush.vvp" > "$work/flush.log" 2>&1 || true
grep "^scan flush" "$work/flush.log" || tail -20 "$work/flush.log"
grep -q "^scan flush: PASS" "$work/flush.log"
