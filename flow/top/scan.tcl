source flow/top/libraries.tcl
source flow/common/scan.tcl
read_slice_corners SS
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set_cell_use

# SWAP
# The reset synchroniser's two flops have an asynchronous reset and no scan twin, so they stay out. The
# swap makes new instances, which are put back into the placement regions of the flops they replace.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} { dict set groups [$inst getName] [$inst getGroup] }
}
set flops [scan_swap $block scan_en]
puts "scan: [llength $flops] registers swapped to SDFH"
foreach flop $flops {
    if {[dict exists $groups [$flop getName]]} { [dict get $groups [$flop getName]] addInst $flop }
}
set left [lmap name [unscanned_registers $block] {
    if {[string match DFFASRHQN* [[[$block findInst $name] getMaster] getName]]} continue
    set name
}]
if {[llength $left]} { error "registers without scan: [lrange $left 0 9]" }

# ROUGH PLACEMENT
# Chains are stitched from a placement without timing, and the next stage places again with them.
global_placement -density 0.6
source flow/top/pins.tcl

# STITCH
# Two chains on ctl_clk and one on hclk. None ends on the first stage of a synchroniser.
set ctl_flops {}
set hclk_flops {}
foreach flop $flops {
    set root [clock_root [$flop findITerm CLK]]
    switch $root {
        ctl_clk { lappend ctl_flops $flop }
        hclk { lappend hclk_flops $flop }
        default { error "[$flop getName] is clocked from '$root'" }
    }
}
scan_stitch $block $ctl_flops {scan_in[32] scan_in[33]} {scan_out[32] scan_out[33]} *stage_meta*
scan_stitch $block $hclk_flops {scan_in[34]} {scan_out[34]} *stage_meta*

write_db $build/4_scan.odb
