source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
read_db $build/9_swap.odb
set block [ord::get_db_block]

# FILL
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
check_placement -verbose

# SUPPLY PINS
# Clock, repair and filler cells came after the grid was built. The connection rules of the grid
# stage are kept in the database, the slices' rule for VDD_SW first, so they are applied again as
# they stand and the result is checked.
global_connect
set misconnected {}
foreach inst [$block getInsts] {
    set power [expr {[[$inst getMaster] getName] eq "wb_slice" ? "VDD_SW" : "VDD"}]
    foreach {pin net} [list VDD $power VSS VSS] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net)} {
            lappend misconnected [$inst getName]/$pin
        }
    }
}
if {[llength $misconnected]} { error "[llength $misconnected] supply pins off their net: [lrange $misconnected 0 9]" }

# NAMES
# Verilog keeps nets and instances in one name space, and the clock tree stage gave some buffers the
# name of another buffer's net (clock_delay16513 is both). Those buffers are renamed here.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "renamed $renamed instances that shared a net's name"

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
read_sdc flow/top/func.sdc
set_propagated_clock [all_clocks]
# The platform leaves M8 and M9 without resistance, which stops any analysis over the straps
# (PSM-0021). They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The timer leaves extracted wires out until they are read back from the SPEF. Each corner reads it
# for itself, since a single read left fast-corner hold a few ps from sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
report_stage route {SS FF}
