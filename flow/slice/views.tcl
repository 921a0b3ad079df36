source flow/slice/settings.tcl
source flow/common/platform.tcl
set corner $::env(SLICE_CORNER)
read_corners $corner
set views $build/views
set early [expr {[info exists ::env(SLICE_EARLY)] && $::env(SLICE_EARLY)}]
if {$early} {
    set views $build/early_views
    read_db $build/7_cts.odb
} else {
    read_db $build/final.odb
}
set abstract_view 1
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Early views come from the clock tree with placement estimates, so that the top can be placed
# while the slice routes. They are never used for the top's routed timing.
if {$early} {
    set_wire_parasitics
    estimate_parasitics -placement
} else {
    read_spef $build/final.spef
}

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
