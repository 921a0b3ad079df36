source flow/common/handoff_level.tcl
read_db $build/final.odb

# PHYSICAL VIEW
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLISTS
# The LVS netlist keeps the fill, tap and decap cells with every supply connection.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_lvs.v
