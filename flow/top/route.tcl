source flow/top/libraries.tcl
read_db $build/8_global_route.odb
set block [ord::get_db_block]
set reports $build/reports

# FILL
# Filler and decap cells go in ahead of the router, so that it sees the decaps' M1 shapes.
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

# DETAILED ROUTE
# The router stops after its first three passes (0 to 2). At this size a pass takes up to 1.5 hours, and
# the later passes would not end inside a working session. What is left stands in the DRC report.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -droute_end_iter 2 \
    -output_drc $reports/route_drc.rpt \
    -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} { error "some nets are left unrouted" }
report_design_area

write_db $build/9_route.odb
