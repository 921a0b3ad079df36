source flow/common/handoff_level.tcl
set corner $::env(HANDOFF_CORNER)
read_level_corners $corner
read_db $build/final.odb

# CONSTRAINTS
# write_timing_model adds an input's driving cell to every arc, so the functional SDC is read without
# its port drivers. The slice's SDC leaves them out when abstract_view is set, and the top's has no
# such guard, so the command itself is made to do nothing in this session.
set abstract_view 1
foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command {}
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
