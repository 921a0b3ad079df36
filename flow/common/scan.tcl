# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its name. SDFH has only QN, like
# DFFHQN, so the functional polarity is unchanged and each chain inverts at every stage.
proc scan_swap {block scan_enable} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set name [$inst getName]
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $flop }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        lappend swapped $flop
    }
    return $swapped
}

# Registers that synthesis left without a scan twin must not pass unnoticed.
proc unscanned_registers {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# CLOCK OF A REGISTER
# Walks back from a clock pin through clock gates, buffers and inverters to the port that drives it.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# STITCH
# Registers are cut into bands of equal count from south to north, one chain a band. Each band is walked
# in an even number of strips, east along the first and west along the next, so that a chain starts and
# ends near the west edge where its ports are. No chain ends on a register that matches the pattern, which
# keeps synchroniser first stages off scan outputs.
proc scan_stitch {block flops scan_inputs scan_outputs {avoid_last ""}} {
    set chains [llength $scan_inputs]
    set located {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 2 $located]
    set total [llength $located]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band [lrange $located $first $last]
        set low [lindex $band 0 2]
        set high [expr {[lindex $band end 2] + 1}]
        set strips [expr {max(2, 2 * int(($high - $low) / (20 * $row_height)))}]
        set order {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set bottom [expr {$low + $strip * ($high - $low) / $strips}]
            set top [expr {$low + ($strip + 1) * ($high - $low) / $strips}]
            set members {}
            foreach entry $band {
                if {[lindex $entry 2] >= $bottom && [lindex $entry 2] < $top} { lappend members $entry }
            }
            set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer $direction -index 1 $members] { lappend order [lindex $entry 0] }
        }
        if {$avoid_last ne ""} {
            for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
                if {![string match $avoid_last [[lindex $order $position] getName]]} break
            }
            set keep [lindex $order $position]
            set order [lreplace $order $position $position]
            lappend order $keep
        }
        lappend orders $order
    }
    return [scan_connect $block $orders $scan_inputs $scan_outputs]
}

# Connects each chain in its order, from its scan input port to its scan output port.
proc scan_connect {block orders scan_inputs scan_outputs} {
    foreach order $orders input $scan_inputs output $scan_outputs {
        set input_term [$block findBTerm $input]
        set net [$input_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $input]
            $input_term connect $net
        }
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
        }
        set output_term [$block findBTerm $output]
        set tie [$output_term getNet]
        if {$tie ne "NULL"} {
            $output_term disconnect
            remove_dangling_tie $tie
        }
        $output_term connect $net
        puts "scan: chain $input to $output, [llength $order] registers"
    }
    return $orders
}

# The RTL drives the scan outputs low, so their tie cell is left without a load.
proc remove_dangling_tie {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    foreach inst $ties {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
