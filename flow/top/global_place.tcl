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

# CROSSBAR SPREAD
# Placed freely, the crossbar's cells gather in a band about 15 um tall at the foot of its region,
# pulled down by the 4,544 nets to the slices, and global routing then overflowed along the slices'
# north edges, where every bus to a slice ran in the same 30 um. Blocked rows in the region, which
# would spread the cells, make the placer diverge (GPL-0304). So the band is stretched over the
# region's whole height, keeping each cell's x and the cells' order in y, and detailed placement
# legalises it. The buses then leave the crossbar at every height of the spine.
set region [$block findRegion crossbar]
set box [lindex [$region getBoundaries] 0]
set region_low [$box yMin]
set region_high [$box yMax]
set members [[$block findGroup crossbar] getInsts]
set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
set band_low [tcl::mathfunc::min {*}$ys]
set band_high [tcl::mathfunc::max {*}$ys]
set row [ord::microns_to_dbu 0.27]
set scale [expr {double($region_high - $region_low - $row) / max(1, $band_high - $band_low)}]
if {$scale > 1.0} {
    foreach inst $members y $ys {
        set x [lindex [$inst getLocation] 0]
        $inst setLocation $x [expr {$region_low + int(($y - $band_low) * $scale)}]
    }
}
puts [format "crossbar: band %.1f to %.1f um stretched over %.1f to %.1f um" \
    [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high] \
    [ord::dbu_to_microns $region_low] [ord::dbu_to_microns $region_high]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/5_global_place.odb
