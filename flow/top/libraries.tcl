source flow/common/platform.tcl
set build $::env(TOP_BUILD)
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
