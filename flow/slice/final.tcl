source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/slice/report.tcl
read_corners {SS FF}
read_db $build/9_eco.odb

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# ROUTED TIMING
set ::clock_tree_built 1
read_sdc flow/slice/func.sdc
set_propagated_clock [all_clocks]
# The timer leaves extracted wires out until they are read back from the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage route {SS FF}
