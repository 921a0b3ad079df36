source flow/top/libraries.tcl
read_slice_corners SS
read_db $build/4_scan.odb
read_sdc flow/top/func.sdc
# Scan enable and test mode are left free in the flow, so that their nets are buffered and the shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PLANNED CLOCK ARRIVALS
# Until the tree is built, the top's registers are clocked as late as the slices' own registers,
# which the slices' views already count after their clock pins, as the clock plan balances them.
set_clock_latency $slice_insertion [get_clocks ctl_clk]
set_clock_latency 0 [get_pins u_slice*/ctl_clk]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# PORT BUFFERS
# The buffers of the DFI and read issue outputs join the strip region of their slice, and those of the
# fabric inputs the region of their port, so that they stay next to their pins.
remove_buffers
buffer_ports
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(?:dfi|rtag)(\d)_} $name -> index] || [regexp {^pwr_sr_hold\[(\d)\]} $name -> index]} {
        set group [$block findGroup strip$index]
    } elseif {[regexp {^fab(\d)_} $name -> index]} {
        set group [$block findGroup fabric$index]
    } else {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} { $group addInst $inst }
    }
}

# PLACEMENT
# Timing-driven placement stops in its own buffering of the FIFO read selects (RSZ-2008), so timing is
# repaired after placement instead.
global_placement -density 0.6

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
