source flow/slice/settings.tcl
source flow/common/platform.tcl
read_corners SS

read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]

# DIE AND ROWS
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS
# Beat 0 (u_sram0 to u_sram4) stands in the west column and beat 1 in the east, pins facing the core.
# Counted from the north, the first two macros of a column sit above the clock gap at mid-height and
# the other three below it. Every macro sits on the M4 pitch, which puts its pins on tracks, so
# stacked macros are 32 nm apart.
set macro_width 8.36
set macro_height 28.0
set track 0.048
set macro_pitch [expr {ceil($macro_height / $track) * $track}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
if {[llength $macros] != 2 * $macros_per_column} {
    error "expected [expr {2 * $macros_per_column}] $macro_master instances, found [llength $macros]"
}
set gap_bottom [expr {floor(($die_height - $clock_gap) / 2 / $track) * $track}]
set gap_top [expr {ceil(($gap_bottom + $clock_gap) / $track) * $track}]
set slot_bottom [dict create 1 $gap_top 0 [expr {$gap_top + $macro_pitch}]]
for {set slot 2} {$slot < $macros_per_column} {incr slot} {
    dict set slot_bottom $slot [expr {$gap_bottom - ($slot - 1) * $macro_pitch}]
}
if {[dict get $slot_bottom [expr {$macros_per_column - 1}]] < $core_bottom
    || [dict get $slot_bottom 0] + $macro_height > $core_top} {
    error "the macro columns do not fit in a core of [expr {$core_top - $core_bottom}] um"
}
set west_x [expr {$core_left}]
set east_x [expr {$core_left + floor(($core_right - $macro_width - $core_left) / 0.054) * 0.054}]
foreach inst $macros {
    if {![regexp {u_sram(\d+)} [$inst getName] -> index]} {
        error "cannot tell the beat of [$inst getName]"
    }
    set y [dict get $slot_bottom [expr {$index % $macros_per_column}]]
    if {$index < $macros_per_column} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# PINS
# Ports are spread over an edge in the order of the settings, each bus by bit index.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name in $names} continue
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend group [list [regsub {\[\d+\]$} $name {}] $index $name]
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

proc spread_pins {names layer edge low high} {
    global die_width die_height
    set pitch 0.048
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    if {$step < 2 * $pitch} { error "[llength $names] pins do not fit between $low and $high um" }
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set track [expr {round(($position - 0.012) / $pitch) * $pitch + 0.012}]
        switch $edge {
            north { set location [list $track $die_height]; set size {0.024 0.096} }
            south { set location [list $track 0]; set size {0.024 0.096} }
            west  { set location [list 0 $track]; set size {0.096 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Requests and configuration use the whole north edge above the macros' band. DFI pins stay between
# the macro columns, because a pin above a macro has no way down to the logic.
set inner_left [expr {$core_left + $macro_width + $macro_keepout}]
set inner_right [expr {$core_right - $macro_width - $macro_keepout}]
spread_pins [ordered_ports $north_pins] $pin_layer_vertical north $core_left $core_right
spread_pins [ordered_ports $south_pins] $pin_layer_vertical south $inner_left $inner_right

# The clock enters at mid-height in the gap between the second and third macros, with scan above it.
set middle [expr {$die_height / 2}]
spread_pins [list $clock_port] $pin_layer_horizontal west [expr {$middle - 0.1}] [expr {$middle + 0.1}]
spread_pins [ordered_ports $west_pins] $pin_layer_horizontal west [expr {$middle + 0.3}] [expr {$gap_top - 0.2}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a side: $unplaced" }

# TAPS AND KEEP-OUTS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_keepout \
    -halo_width_y $macro_keepout

# Half-density strips at the macro pins leave room for the hold buffers that the pins need.
foreach inst $macros {
    set box [$inst getBBox]
    set low [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[ord::dbu_to_microns [$box xMax]] + $macro_keepout}]
        create_blockage -region [list $edge $low [expr {$edge + $hold_strip}] $high] -max_density 50
    } else {
        set edge [expr {[ord::dbu_to_microns [$box xMin]] - $macro_keepout}]
        create_blockage -region [list [expr {$edge - $hold_strip}] $low $edge $high] -max_density 50
    }
}

# TIE CELLS
# Each constant load gets a tie cell of its own, placed with it. A single tie cell on the read queue's
# unused top bit of the write entry number drove 33 loads across the core at 557 ps of slew.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name]} continue
    set name
}]] {
    repair_tie_fanout $master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}
# The repair puts each tie cell at its load's pin, inside the macros for their write masks, so the
# ties are left to the placer like every other cell.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# UTILIZATION
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set fit_core [expr {sqrt(($cell_area + $macro_area) / ($target_utilization / 100.0) / 2)}]
puts [format "floorplan: core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area $utilization]
puts [format "floorplan: a 2:1 core of %.1f x %.1f um gives %d%%" $fit_core [expr {2 * $fit_core}] $target_utilization]

write_db $build/2_floorplan.odb
