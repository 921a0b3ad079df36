#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/power_cycle.sh TOP SLICE" >&2
    echo "each level is a database (.odb) or a netlist (.v) of kunzite_wb and wb_slice" >&2
    exit 2
fi
work=${POWER_WORK:-build/scripts/power_cycle}
rm -rf "$work"
mkdir -p "$work"

if [ -z "${FLOW_HOME:-}" ]; then
    echo "power cycle: FAIL, FLOW_HOME is not set, so the cell models cannot be found"
    exit 1
fi
for tool in openroad iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "power cycle: FAIL, $tool is not installed"
        exit 1
    fi
done

# NETLISTS
# A database is written out without its physical-only cells. The clock tree can give a buffer the
# name of another buffer's net, which Verilog does not allow, so such buffers are renamed first.
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(POWER_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} { $inst rename ${name}_cell }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(POWER_OUT)
EOF

# Only RVT models exist, and the threshold flavours share their function.
netlist() {
    local input=$1 module=$2 out=$work/$2.v
    if [ ! -f "$input" ]; then
        echo "power cycle: FAIL, no $module database or netlist $input"
        exit 1
    fi
    case $input in
        *.odb)
            if ! POWER_DB=$input POWER_OUT=$out.raw openroad -no_init -no_splash -exit -threads 1 \
                "$work/write_netlist.tcl" > "$work/$module.log" 2>&1; then
                tail -5 "$work/$module.log"
                echo "power cycle: FAIL, no netlist written from $input"
                exit 1
            fi
            sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out.raw" > "$out"
            rm "$out.raw" ;;
        *)
            sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$input" > "$out" ;;
    esac
    if ! grep -q "^module $module *(" "$out"; then
        echo "power cycle: FAIL, $input holds no $module module"
        exit 1
    fi
    echo "$module: $input, $(grep -E '^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(' "$out" | grep -cv '^module') instances"
}
netlist "$1" kunzite_wb
netlist "$2" wb_slice

# CELL MODELS
# The stock flops switch with no delay, so a bit would race through a flop behind a clock gate
# in the same time step. Their outputs get 20 ps here.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.02 (\1, \2);/' \
    "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/sequential.v"
cat "$work/sequential.v" "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell/empty.v" \
    > "$work/cells.v"

# Registers and macros in the slices lose their state with VDD_SW. The slice netlist takes
# copies of the register and latch models built on power_dff and power_latch, which are unknown
# while the rail is off and return unknown, or with POWER_START=random at a random level of
# their own. The macro array and its read register go unknown when the rail falls.
start_mode=${POWER_START:-unknown}
case $start_mode in
    unknown) start_plusarg= ;;
    random) start_plusarg=+power_random ;;
    *)
        echo "power cycle: FAIL, POWER_START is $start_mode, expected unknown or random"
        exit 1 ;;
esac
rail=kunzite_wb_power_tb.pwr_rail_good
sed -E -e 's/^module (\w+) /module \1_switched /' \
    -e 's/altos_dff \((int_fwire_IQN?), notifier, (\w+), (\w+), xcr_0\);/reg power_level;\n\tinitial power_level = $test$plusargs("power_random") ? $random : 1'"'"'bx;\n\tpower_dff (\1, notifier, \2, \3, xcr_0, '$rail', power_level);/' \
    -e 's/altos_latch \((int_fwire_IQN?), notifier, (\w+), (\w+)\);/reg power_level;\n\tinitial power_level = $test$plusargs("power_random") ? $random : 1'"'"'bx;\n\tpower_latch (\1, notifier, \2, \3, '$rail', power_level);/' \
    "$work/sequential.v" > "$work/switched.v"
sed -i -E 's/^(\s+(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_R) /\1_switched /' "$work/wb_slice.v"
if ! grep -qE "^\s+\w+_switched " "$work/wb_slice.v"; then
    echo "power cycle: FAIL, no register of $2 takes the rail model"
    exit 1
fi
sed '/^endmodule/i\
  always @(negedge kunzite_wb_power_tb.pwr_rail_good) begin : rail_off\
    integer row;\
    for (row = 0; row < 64; row = row + 1)\
      memory[row] = {64{1'"'"'bx}};\
    rdata_out = {64{1'"'"'bx}};\
  end' rtl/macros/fakeregfile_64x64.v > "$work/macro.v"

# SIMULATION
start=$(date +%s)
iverilog -g2012 -o "$work/power.vvp" -s kunzite_wb_power_tb \
    tb/common/ddr5_checker.sv tb/power/kunzite_wb_power_tb.v tb/power/power_dff.v tb/power/power_latch.v \
    "$work/kunzite_wb.v" \
    "$work/wb_slice.v" "$work/cells.v" "$work/switched.v" "$work/macro.v" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; echo "power cycle: FAIL, compile"; exit 1; }
echo "compile: $(( $(date +%s) - start )) s"
start=$(date +%s)
timeout 1800 vvp -n "$work/power.vvp" $start_plusarg > "$work/power.log" 2>&1 || true
echo "simulation: $(( $(date +%s) - start )) s, slice registers $start_mode at power-up" | tee -a "$work/power.log"
if ! grep "^power cycle" "$work/power.log"; then
    tail -20 "$work/power.log"
    echo "power cycle: FAIL, no verdict in $work/power.log"
    exit 1
fi
grep -q "^power cycle: PASS" "$work/power.log"
