source flow/top/libraries.tcl
read_slice_corners SS
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
# The slices' own VDD pins go to the switched rail. That rule must come first, since the first rule that
# matches a pin wins.
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wb_slice"} continue
    set inst
}]
set slices [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $slices]
set slice_names [join [lmap inst $slices {$inst getName}] |]
add_global_connection -net VDD_SW -inst_pattern "^($slice_names)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ALWAYS-ON GRID
# Spine, clamp strip and channels. The slices cut it on every layer, and their own grid takes M7 to M9
# above them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0 -nets {VDD VSS}

# The first M8 pair lies in the clamp strip and feeds it along its length.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0 -nets {VDD VSS}

# M9 repeats a whole number of times per slice pitch, with a VDD strap in the middle of every channel,
# which carries VDD from the spine down to the strip. Stripe offsets locate the strap's centre line from
# the core's corner.
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_pitch [ord::dbu_to_microns [expr {[lindex [[lindex $slices 1] getLocation] 0] - [lindex [[lindex $slices 0] getLocation] 0]}]]
set channel [expr {$slice_pitch - $slice_width}]
set channel_centre [expr {[ord::dbu_to_microns [lindex [[lindex $slices 1] getLocation] 0]] - $channel / 2}]
set m9_pitch [expr {$slice_pitch / round($slice_pitch / 10.8)}]
set m9_offset [expr {fmod($channel_centre, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and break the 45 nm cut spacing of the deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Only VDD_SW and VSS run over the slices, densely on M7 to M9, down to the slices' M6 strap pins.
define_pdn_grid -macro -cells wb_slice -name slices -voltage_domains CORE -halo {0.5 0 0.5 0} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5 -nets {VDD_SW VSS}

# The slice grids would be islands of VDD_SW and VSS. One M8 strap of each net joins them through the
# channels. The VDD_SW strap lies in a gap of the always-on M8 pattern, and the VSS strap 18 um higher lies
# on an always-on VSS strap. Both lie on the slices' own straps of their net.
set slice_y [ord::dbu_to_microns [lindex [[lindex $slices 0] getLocation] 1]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set join_centre [expr {$core_y + 8.2 + 10.8 * ceil(($slice_y + 2.0 - $core_y - 8.2) / 10.8)}]
set slice_m8_offset [expr {fmod($join_centre - $slice_y, 7.2)}]
add_pdn_stripe -grid slices -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset $slice_m8_offset -nets {VDD_SW VSS}
add_pdn_stripe -grid slices -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0 -nets {VDD_SW VSS}

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen

# CHANNEL JOINS
proc join_strap {net centre} {
    global slices slice_width
    set layer [[ord::get_db_tech] findLayer M8]
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net] ROUTED]
    set west [ord::dbu_to_microns [lindex [[lindex $slices 0] getLocation] 0]]
    set east [expr {[ord::dbu_to_microns [lindex [[lindex $slices end] getLocation] 0]] + $slice_width}]
    set box [lmap value [list $west [expr {$centre - 0.8}] $east [expr {$centre + 0.8}]] {ord::microns_to_dbu $value}]
    odb::dbSBox_create $wire $layer {*}$box STRIPE
}
join_strap VDD_SW $join_centre
join_strap VSS [expr {$join_centre + 18.0}]

# STRIP AND CHANNEL VDD
# The strip's cells, mostly the clock trunk, draw VDD along the strip from channels 100 um apart, and the
# channels carry it 180 um down from the spine. pdngen keeps one strap set a layer in a grid, so the extra
# VDD metal is drawn here. The strip's VDD strap on M8 grows to the 2 um limit, a second one lies above the
# VSS strap, the strip's VDD stubs on M9 join both, and each channel takes further VDD straps on M9 wherever
# 1.6 um fits, joined to the channel's M8 VDD stubs.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vdd [$block findNet VDD]
set extra [odb::dbSWire_create $vdd ROUTED]
set core [$block getCoreArea]
set slice_bottom [lindex [[lindex $slices 0] getLocation] 1]
set slice_top [expr {$slice_bottom + [[[lindex $slices 0] getMaster] getHeight]}]
set m8_via ""
set vdd_m8 {}
set vdd_m9 {}
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box getDX] == 1600 && [$box getDY] == 1600} {
                set m8_via $via
            }
            continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] {
            M8 { lappend vdd_m8 $rect }
            M9 { lappend vdd_m9 $rect }
        }
    }
}
if {$m8_via eq ""} { error "no 1.6 um V8 array on VDD to copy" }
proc add_v8 {x y} {
    odb::dbSBox_create $::extra $::m8_via $x $y STRIPE
}

set strip_strap [lsearch -inline -all -index 1 $vdd_m8 [expr {[$core yMin] + 200}]]
if {[llength $strip_strap] != 1} { error "expected one VDD strap on M8 at the strip's foot" }
lassign [lindex $strip_strap 0] x0 y0 x1 y1
odb::dbSBox_create $extra $m8 $x0 [expr {$y0 - 200}] $x1 [expr {$y1 + 200}] STRIPE
set upper_low [expr {$slice_bottom - 1970}]
set upper_high [expr {$slice_bottom - 10}]
odb::dbSBox_create $extra $m8 $x0 $upper_low $x1 $upper_high STRIPE
set stubs 0
foreach rect $vdd_m9 {
    lassign $rect left bottom right top
    if {$bottom > $y0 || $top < $y1 || $right - $left != 1600} continue
    if {$top < $upper_high} {
        odb::dbSBox_create $extra $m9 $left $top $right $upper_high STRIPE
    }
    add_v8 [expr {($left + $right) / 2}] [expr {($upper_low + $upper_high) / 2}]
    incr stubs
}
puts "strip: second VDD strap on M8 joined by $stubs straps on M9"

# Free room on M9 in each channel, with 1 um to any other M9 shape beside it.
set m9_shapes {}
foreach net {VDD VSS VDD_SW} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box yMax] <= $slice_bottom || [$box yMin] >= $slice_top} continue
            lappend m9_shapes [list [$box xMin] [$box xMax]]
        }
    }
}
set gaps {}
set edges [list [$core xMin]]
foreach inst $slices {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$core xMax]
foreach {west east} $edges {
    set taken [lsort -integer -index 0 [lmap shape $m9_shapes {
        lassign $shape left right
        if {$right < $west - 3000 || $left > $east + 3000} continue
        set shape
    }]]
    set from [expr {$west - 3000}]
    foreach shape [concat $taken [list [list [expr {$east + 3000}] [expr {$east + 3000}]]]] {
        lassign $shape left right
        set low [expr {max($from + 1000, $west + 1000)}]
        set high [expr {min($left - 1000, $east - 1000)}]
        while {$high - $low >= 1600} {
            set width [expr {min(2000, $high - $low)}]
            lappend gaps [list $low [expr {$low + $width}]]
            set low [expr {$low + $width + 1000}]
        }
        set from [expr {max($from, $right)}]
    }
}
set channel_straps 0
set strap_bottom [expr {$slice_bottom + 1000}]
set strap_top [expr {$slice_top - 1000}]
foreach gap $gaps {
    lassign $gap left right
    set centre [expr {($left + $right) / 2}]
    set joined 0
    foreach rect $vdd_m8 {
        lassign $rect x0 y0 x1 y1
        if {$y0 < $strap_bottom || $y1 > $strap_top || $y1 - $y0 != 1600} continue
        if {$x1 < $left - 12000 || $x0 > $right + 12000} continue
        set stub_west [expr {min($x0, $left)}]
        set stub_east [expr {max($x1, $right)}]
        if {$stub_west < $x0 && $x0 - $right > 3000} continue
        if {$stub_east > $x1 && $left - $x1 > 3000} continue
        odb::dbSBox_create $extra $m8 $stub_west $y0 $stub_east $y1 STRIPE
        add_v8 $centre [expr {($y0 + $y1) / 2}]
        incr joined
    }
    if {$joined == 0} continue
    odb::dbSBox_create $extra $m9 $left $strap_bottom $right $strap_top STRIPE
    incr channel_straps
}
puts "channels: $channel_straps VDD straps on M9 added"

# SWITCHED RAIL PINS
# A macro grid makes no pins, so the VDD_SW straps on M9 become pins of the block by hand.
set vdd_sw [$block findNet VDD_SW]
$vdd_sw setSpecial
set bterm [$block findBTerm VDD_SW]
if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $vdd_sw VDD_SW] }
$bterm setSigType POWER
$bterm setIoType INOUT
foreach swire [$vdd_sw getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
    }
}

write_db $build/3_pdn.odb
