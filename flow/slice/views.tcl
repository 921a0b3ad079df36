source flow/slice/settings.tcl
source flow/common/platform.tcl
set corner $::env(SLICE_CORNER)
read_corners $corner
read_db $build/final.odb
set abstract_view 1
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
