source flow/slice/settings.tcl
source flow/common/platform.tcl
read_db $build/9_route.odb
set block [ord::get_db_block]

# SWAPS
# Each swap must keep the cell's outline, so that no wire moves.
set swaps [open $build/eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "$name would change outline from [$old getName] to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco: $count cells swapped to another threshold"
if {![design_is_routed]} { error "the swaps left nets without wires" }

write_db $build/9_eco.odb
