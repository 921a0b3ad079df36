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

# CLOCK GROUPS
# A link from one register's output to the next one's scan input has only the clock-to-output delay, so
# it holds only where both registers share their clock leaf. Chained by location alone, the links hopped
# between the FIFO entries' gated clocks, up to 34 ps apart at FF, and the clock tree stage put a hold
# buffer on 12,300 of them. Registers are therefore grouped by the clock gate that drives them and by a
# 40 um tile, which stands for a leaf of the tree, and each chain walks one group after another.
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    return free
}

# The registers of one group in strips from south to north, the first strip walked in the given
# direction and each next one back.
proc group_order {members direction strip_height} {
    set members [lsort -integer -index 2 $members]
    set low [lindex $members 0 2]
    set strips {}
    foreach member $members {
        dict lappend strips [expr {([lindex $member 2] - $low) / $strip_height}] $member
    }
    set order {}
    foreach strip [lsort -integer [dict keys $strips]] {
        foreach member [lsort -integer $direction -index 1 [dict get $strips $strip]] { lappend order [lindex $member 0] }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $order
}

proc scan_stitch_grouped {block flops scan_inputs scan_outputs avoid_last} {
    set tile [ord::microns_to_dbu 40]
    set groups {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend groups "[clock_gate_of $flop] [expr {$x / $tile}] [expr {$y / $tile}]" [list $flop $x $y]
    }
    set located {}
    dict for {key members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        lappend located [list $key $x $y [llength $members]]
    }
    puts "scan: [llength $flops] registers in [dict size $groups] clock groups"

    # Groups are cut into bands of about equal register count from south to north, one chain a band.
    # Each band is walked east along its southern half and back west along its northern half.
    set located [lsort -integer -index 2 $located]
    set chains [llength $scan_inputs]
    set total [llength $flops]
    set bands {}
    set band {}
    set count 0
    foreach entry $located {
        lappend band $entry
        incr count [lindex $entry 3]
        if {$count >= $total * ([llength $bands] + 1) / $chains && [llength $bands] < $chains - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band
    set strip_height [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set orders {}
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set order {}
        foreach part [list [lrange $band 0 $half-1] [lrange $band $half end]] direction {-increasing -decreasing} {
            foreach entry [lsort -integer $direction -index 1 [lsort -index 0 $part]] {
                foreach flop [group_order [dict get $groups [lindex $entry 0]] $direction $strip_height] {
                    lappend order $flop
                }
            }
        }
        for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
            if {![string match $avoid_last [[lindex $order $position] getName]]} break
        }
        set keep [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $keep
        lappend orders $order
    }
    scan_connect $block $orders $scan_inputs $scan_outputs
}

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
scan_stitch_grouped $block $ctl_flops {scan_in[32] scan_in[33]} {scan_out[32] scan_out[33]} *stage_meta*
scan_stitch $block $hclk_flops {scan_in[34]} {scan_out[34]} *stage_meta*

write_db $build/4_scan.odb
