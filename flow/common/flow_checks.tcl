# Stops the flow on a macro that is unplaced, outside the core, off the manufacturing grid or
# overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    foreach fault $faults { puts "macro check: $fault" }
    if {[llength $faults]} { error "[llength $faults] illegal macros" }
    puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Stops the flow on a supply pin without a net.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} { puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] has no net" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    puts "supply check: every supply pin is on a net"
}

# Stops the flow on a supply net that is not one connected grid.
proc check_grid {nets} {
    foreach net $nets {
        if {![check_power_grid -net $net]} { error "supply net $net is not one connected grid" }
    }
    puts "grid check: [join $nets {, }] whole"
}
