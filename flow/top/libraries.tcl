source flow/common/platform.tcl
set build $::env(TOP_BUILD)

# CELL USE
# AO221 has five inputs of one M1 bar each, all reached from the same three M2 tracks. In the
# crossbar, where it makes half of every 4:1 multiplexer, the router's M2 end-of-line markers sat
# between its own input pins (2,414 of the 2,434 on it after two passes). The top maps without it.
proc set_cell_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG* AO221x*}
}
set slice_views $::env(SLICE_VIEWS)
set_thread_count $::env(TOP_THREADS)

# SLICE VIEWS
read_lef $slice_views/wb_slice.lef
# Mean ctl_clk insertion inside a slice at SS, from its clock-tree stage, in ps
set slice_insertion 256
proc read_slice_corners {corners} {
    global slice_views
    read_corners $corners
    foreach corner $corners {
        set view [lindex [glob -nocomplain $slice_views/wb_slice*[string tolower $corner]*.lib \
            $slice_views/wb_slice*[string toupper $corner]*.lib] 0]
        if {$view eq ""} { error "no $corner Liberty view of wb_slice in $slice_views" }
        if {[llength $corners] == 1} { read_liberty $view } else { read_liberty -corner $corner $view }
    }
}

# HOLD REPAIR
# The platform bars the library's hold buffers (HB1xp67 to HB4xp67) with the other small cells. Hold
# repair may use them, since one gives the delay of three or four BUFx2, and they are barred again
# afterwards, so that no other repair takes them for a buffer.
proc repair_hold {margin} {
    set cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}

# REPAIR BUFFERS OVER THE SLICES
# Repair puts its buffers along each net's Steiner tree, which crosses the slices, and the legaliser
# then moves each one into the nearest channel between slices. A long net from the spine to an east
# slice so ran down and up five channels (up to 165 ps a hop at SS). Each new cell whose centre lies
# over a slice is first moved to just outside the nearer of the slice's north and south edges, so
# that the chain stays in the spine or the strip and crosses the slice row once. A cell on a net to a
# slice pin stays, since the legaliser puts it in the channel beside the pin.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc on_slice_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "wb_slice"} { return 1 }
        }
    }
    return 0
}

proc lift_off_slices {before} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "wb_slice"} { lappend slices [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [on_slice_net $inst]} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set centre_x [expr {$x + [$master getWidth] / 2}]
        set centre_y [expr {$y + [$master getHeight] / 2}]
        foreach box $slices {
            if {$centre_x <= [$box xMin] || $centre_x >= [$box xMax] || $centre_y <= [$box yMin] || $centre_y >= [$box yMax]} continue
            if {$centre_y - [$box yMin] < [$box yMax] - $centre_y} {
                set y [expr {[$box yMin] - [$master getHeight] - $row_height}]
            } else {
                set y [expr {[$box yMax] + $row_height}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "repair cells lifted off the slices: $moved"
}
