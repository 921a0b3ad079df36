source flow/top/libraries.tcl
read_slice_corners SS

read_verilog $build/1_synth.v
link_design kunzite_wb
read_sdc flow/top/func.sdc
set block [ord::get_db_block]

# OUTLINE
# Slices sit on a 1.728 by 8.64 um grid, the common pitch of the site, rows and M1 to M7 tracks, so
# that their pins land on the top's tracks.
set x_grid 1.728
set y_grid 8.64
set slice_master [[ord::get_db] findMaster wb_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wb_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
set slice_count [llength $slices]

set strip_height $y_grid
set spine_height 110.0
set end_margin [expr {ceil(10.0 / $x_grid) * $x_grid}]
set slice_pitch [expr {ceil(($slice_width + 10.0) / $x_grid) * $x_grid}]
# The outline is fixed at 811.78 um wide, so the east margin is what the row leaves of it.
set die_width 811.78
if {$end_margin + ($slice_count - 1) * $slice_pitch + $slice_width + 10.0 > $die_width} {
    error "the slice row does not fit the outline's $die_width um"
}
set die_height [expr {ceil(($strip_height + $slice_height + $spine_height) / 0.27) * 0.27}]
set spine_bottom [expr {$strip_height + $slice_height}]
set centre_x [expr {$die_width / 2}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    $die_width $die_height $slice_width $slice_height [expr {$slice_pitch - $slice_width}] \
    [expr {$die_height - $spine_bottom}]]

# The rows stop one row short of the south and north edges, because vias to a rail on the die edge are dropped.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
foreach entry $slices {
    lassign $entry index inst
    set x [expr {$end_margin + $index * $slice_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $strip_height] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
}

# PINS
source flow/top/pins.tcl

# PLACEMENT REGIONS
# The clamps on the DFI and read issue outputs of each slice, and their isolation register, stay in the
# strip below it.
proc add_region {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "region $name: [llength $members] instances"
}

# The register that drives a net and the buffers and inverters between them
proc register_chain {net} {
    set chain {}
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend chain $inst
        if {[[$inst getMaster] isSequential]} { return $chain }
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} { error "[$net getName] is driven through [$inst getName], which is no buffer or inverter" }
        set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    error "[$net getName] has no register behind it"
}

foreach entry $slices {
    lassign $entry index inst
    set x0 [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set clamps {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(dfi|rtag)_} [[$iterm getMTerm] getName]]} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend clamps [$load getInst] }
        }
    }
    set clamps [lsort -unique $clamps]
    set module [lindex [split [[lindex $clamps 0] getName] /] 0]
    foreach other [$block getInsts] {
        if {[string match $module/isolate_q* [$other getName]]} { lappend clamps $other }
    }
    # The self-refresh hold register of the slice and the gates behind it join the strip too. Left
    # in the spine with the sequencer, the register drove its pin under slice 7 over 400 um of wire
    # (-174.7 ps of setup at SS after the clock tree).
    set sr_hold_net [[$block findBTerm "pwr_sr_hold\[$index\]"] getNet]
    lappend clamps {*}[register_chain $sr_hold_net]
    add_region strip$index [list $x0 0 [expr {$x0 + $slice_width}] $strip_height] $clamps

    # The enable register of the slice's clock gate stands at the top of the channel, under the
    # spine. Beside the gate at mid-height, the eight copies drew their shared next-state net across
    # the slices, where no repeater can stand, and its repeaters were pushed above and below the
    # slices (about 1,200 um of wire to slice 7, -92.3 ps of setup at SS after the clock tree).
    set gate [[[[$inst findITerm ctl_clk] getNet] getFirstOutput] getInst]
    set enable [register_chain [[$gate findITerm ENA] getNet]]
    add_region enable$index [list [expr {$x0 - 8.0}] [expr {$spine_bottom - 12.0}] [expr {$x0 - 0.5}] [expr {$spine_bottom - 0.5}]] \
        $enable
}

# The module behind the input registers of each fabric port is found from the cells on its pins.
proc module_of_port {pattern} {
    set prefixes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set name [[$iterm getInst] getName]
            if {[string first / $name] > 0} { lappend prefixes [lindex [split $name /] 0] }
        }
    }
    return [lindex [lsort -unique $prefixes] 0]
}

proc module_cells {prefix} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix/ [$inst getName]] != 0} continue
        set inst
    }
}

set fabric_depth 45.0
for {set port 0} {$port < 4} {incr port} {
    set module [module_of_port fab${port}_cmd_addr*]
    set x0 [expr {$fabric_west + $port * $fabric_width}]
    add_region fabric$port [list $x0 [expr {$die_height - $fabric_depth}] [expr {$x0 + $fabric_width}] $die_height] \
        [module_cells $module]
}

# The crossbar sits at the spine centre, so that no request leg to a slice exceeds about 300 um.
# Its region starts 12 um above the slices: the band below it is left to the buses as they turn down
# to the slice pins, and to the handshake clamps north of each slice.
set first_slice [lindex $slices 0 1]
set driver [[[$first_slice findITerm req_valid] getNet] getFirstOutput]
set crossbar [lindex [split [[$driver getInst] getName] /] 0]
set crossbar_width 260.0
set row_height 0.27
set crossbar_x0 [expr {$centre_x - $crossbar_width / 2}]
set crossbar_x1 [expr {$centre_x + $crossbar_width / 2}]
set crossbar_y0 [expr {$row_height * ceil(($spine_bottom + 12.0) / $row_height)}]
set crossbar_y1 [expr {$row_height * floor(($die_height - $fabric_depth - 2.0) / $row_height)}]
add_region crossbar [list $crossbar_x0 $crossbar_y0 $crossbar_x1 $crossbar_y1] [module_cells $crossbar]


# ROWS ON THE SLICE EDGES
# The strip's top row has its VDD rail on the slices' south edge, where the grid is cut, so under a
# slice its cells drew VDD along the rail from the channels (18.9 mV at (442.3, 8.64) um, against 8.2 mV
# one rail lower). The spine's bottom row has its VSS rail on the slices' north edge, where the rail's
# lower half lies on each slice's M2 obstruction and the sign-off counts a short. Both rows are kept
# only in the channels and end margins. A placement blockage there made global placement diverge in
# every region (GPL-0304), since it counts each blockage in each one.
proc cut_row_over_slices {edge_y side prefix} {
    global slices
    set block [ord::get_db_block]
    set edge [ord::microns_to_dbu $edge_y]
    set row [lindex [lmap row [$block getRows] {
        set box [$row getBBox]
        if {[$box [dict get {below yMax above yMin} $side]] != $edge} continue
        set row
    }] 0]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_y [[$row getBBox] yMin]
    odb::dbRow_destroy $row
    set edges [list [[$block getCoreArea] xMin]]
    foreach entry $slices {
        set box [[lindex $entry 1] getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [[$block getCoreArea] xMax]
    set part 0
    foreach {west east} $edges {
        set sites [expr {($east - $west) / [$site getWidth]}]
        if {$sites < 1} continue
        odb::dbRow_create $block ${prefix}_$part $site $west $row_y $orient HORIZONTAL $sites [$site getWidth]
        incr part
    }
}
cut_row_over_slices $strip_height below strip_top
cut_row_over_slices $spine_bottom above spine_bottom

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 0.0

report_design_area
write_db $build/2_floorplan.odb
