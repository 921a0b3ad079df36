source flow/top/libraries.tcl
set corner $::env(TOP_CORNER)
read_slice_corners $corner
read_db $build/final.odb
set design kunzite_wb
set views $build/views
file mkdir $views

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc, so the SDC's port drivers are
# skipped in this session.
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command {}
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc flow/top/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
