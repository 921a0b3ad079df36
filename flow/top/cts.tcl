source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
read_db $build/6_detail_place.odb
read_sdc flow/top/func.sdc
# Scan enable and test mode are left free in the flow, so that their nets are buffered and the shift
# paths are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# FLOORPLAN
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wb_slice"} continue
    set inst
}]
set slices [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $slices]
set slice_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set trunk_y [expr {([ord::dbu_to_microns [[$block getCoreArea] yMin]] + $slice_bottom) / 2}]
set clock_port [$block findBTerm ctl_clk]
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set clock_net [$clock_port getNet]

# SLICE CLOCK GATES
# Each slice pin is driven by its clock gate, which moves into the channel beside the pin. An ICGx1
# gave the pin 256 ps of slew at SS, so the gates are sized up.
set slice_taps {}
set previous_east [ord::dbu_to_microns [[$block getCoreArea] xMin]]
foreach slice $slices {
    set box [$slice getBBox]
    set west_edge [ord::dbu_to_microns [$box xMin]]
    set gate [[[[$slice findITerm ctl_clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "[$slice getName] is clocked from [$gate getName], not a clock gate" }
    replace_cell [get_cells [$gate getName]] ICGx4_ASAP7_75t_SL
    lassign [[$slice findITerm ctl_clk] getAvgXY] found pin_x pin_y
    set pin_y [ord::dbu_to_microns $pin_y]
    set gate_width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
    $gate setLocation [ord::microns_to_dbu [expr {$west_edge - $gate_width - 1.5}]] [ord::microns_to_dbu $pin_y]
    $gate setPlacementStatus PLACED
    lappend slice_taps [list [expr {($previous_east + $west_edge) / 2}] $pin_y [$gate findITerm CLK]]
    set previous_east [ord::dbu_to_microns [$box xMax]]
}

# SOUTH REGISTERS
# The registers below the spine, in the clamp strip and the channels, include the isolation registers
# that launch the DFI paths. The register tree would reach them from the spine over long wires, so
# they get a tree of their own along the strip.
set spine_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]
set south_taps {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns $y] < $spine_bottom} {
        lappend south_taps [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
}
set south_taps [lsort -real -index 0 $south_taps]
puts "cts: [llength $south_taps] registers below the spine"

# BAND REGISTERS
# The band between the slices and the crossbar holds the sequencer and the isolation handshakes, whose
# registers stand far apart. The tree builder hung them on leaves up to 186 um long, so they came up to
# 158 ps after the mean at SS (u_iso_handshake7 at 619 ps on the final database of 01fb4c5). They get
# a tree of their own along the band.
set band_top [expr {$spine_bottom + 12.0}]
set band_y [expr {$spine_bottom + 3.0}]
set band_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set y [ord::dbu_to_microns $y]
    if {$y >= $spine_bottom && ($y < $band_top || [regexp {^u_(iso_handshake[0-9]+|power_seq)/} [$inst getName]])} {
        lappend band_pins [list [ord::dbu_to_microns $x] $y $iterm]
    }
}


# Every tap stays off ctl_clk while the register tree is built, so that the tree builder gives
# none of them a tree of its own. A tap is {x y clock pins}.
foreach tap [concat $slice_taps $south_taps $band_pins] {
    set iterm [lindex $tap 2]
    if {[$iterm getNet] ne $clock_net} { error "[[$iterm getInst] getName] is not clocked from ctl_clk" }
    $iterm disconnect
}

# REGISTER TREES
# SLVT buffers with clock wires on M5. BUFx12f brought the slice pins 45 ps earlier at SS than BUFx12.
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# LATE REGISTERS
# The tree builder balances its tree before it repairs long nets, and sparse registers on long leaves
# came 70 to 80 ps after the mean at SS (config_ctl in the spine's west end, and fabric port 0's
# in_wdata[57] on the same leaf). Registers over 30 ps late leave their leaves for the band tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure ctl_clk] name arrivals means
set late_bound [expr {[sta::time_sta_ui [dict get $means SS]] + 30.0}]
set late_count 0

# Whether a clock pin hangs on the register tree through buffers alone, and not behind a clock gate
proc on_register_tree {iterm} {
    global clock_net
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq $clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

dict for {pin times} $arrivals {
    if {[sta::time_sta_ui [dict get $times SS]] <= $late_bound} continue
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || ![on_register_tree $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend band_pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    incr late_count
}
puts [format "cts: %d registers later than %.1f ps at SS join the band tree" $late_count $late_bound]

# One leaf for each group of band registers within 20 um
proc group_tap {group} {
    set count [llength $group]
    list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / $count}] [lmap member $group {lindex $member 2}]
}
set groups {}
foreach pin [lsort -real -index 0 $band_pins] {
    lassign $pin x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) > 20.0} continue
        lset groups $i [concat [lindex $groups $i] [list $pin]]
        set placed 1
        break
    }
    if {!$placed} { lappend groups [list $pin] }
}
set band_taps [lsort -real -index 0 [lmap group $groups {group_tap $group}]]
puts "cts: [llength $band_pins] registers on the band tree, [llength $band_taps] leaves"

# BUFFER LEGS
# Points at equal steps of at most step um along the path from one point to another, first along x and
# then along y. The start is left out and the end is included.
proc leg_points {from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / $count}]
        if {$along <= abs($dx)} {
            lappend points [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
        } else {
            set up [expr {$along - abs($dx)}]
            lappend points [list $x1 [expr {$y0 + ($dy < 0 ? -$up : $up)}]]
        }
    }
    return $points
}

# The input pins that a net drives, as the timer names them
proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}

proc timer_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc tap_pins {taps} {
    set pins {}
    foreach tap $taps {
        foreach iterm [lindex $tap 2] { lappend pins [timer_pin $iterm] }
    }
    return $pins
}

# A tap's first clock pin, which stands for its arrival
proc tap_first {tap} {
    lindex $tap 2 0
}

# A buffer at each point, the last one driving the loads. Returns the first buffer's input pin.
proc buffer_leg {loads points cell name} {
    set pins $loads
    foreach point [lreverse $points] {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $point -buffer_name $name -net_name $name]
        set pins [list [get_pins [get_full_name $buffer]/A]]
    }
    return [lindex $pins 0]
}

# ROOT
# One buffer at the pin feeds the register tree, the slice trunk and the south tree. The register
# tree's heads are what the pin drives once the tree is built.
set register_loads [net_loads $clock_net]
foreach tap [concat $slice_taps $south_taps $band_taps] {
    foreach iterm [lindex $tap 2] { $iterm connect $clock_net }
}
estimate_parasitics -placement
buffer_leg [net_loads $clock_net] [list [list $port_x $trunk_y]] $clock_buffer clock_root

# STRIP TREES
# A binary tree along the clamp strip. Each branch point lies midway between the outermost taps that
# it serves, so that every tap is the same length of strip and the same number of buffers from the
# root, and the last leg runs from the strip up to the tap. Legs have a buffer every 120 um at most,
# which is one between neighbouring channels. Taps are {x y clock pin}, and each leaf leg's head is
# kept for the padding below.
set trunk_step 120.0
set leaf_heads {}
proc strip_tree {x y taps name} {
    global trunk_step clock_buffer leaf_heads
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] tap_x tap_y
        dict set leaf_heads [[[tap_first [lindex $taps 0]] getInst] getName] [buffer_leg [tap_pins $taps] \
            [leg_points [list $x $y] [list $tap_x $tap_y] $trunk_step] $clock_buffer $name]
        return
    }
    set half [expr {[llength $taps] / 2}]
    foreach part [list [lrange $taps 0 $half-1] [lrange $taps $half end]] {
        set branch_x [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
        buffer_leg [tap_pins $part] [leg_points [list $x $y] [list $branch_x $y] $trunk_step] $clock_buffer $name
        strip_tree $branch_x $y $part $name
    }
}

# Builds the tree at height y from a leg that leaves the root, and returns the leg's head pin. The
# leg rises first, in the centre channel, so that no buffer of it stands over a slice.
proc strip_root {taps y name} {
    global port_x trunk_y trunk_step clock_buffer
    set centre_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]
    set points [leg_points [list $port_x $trunk_y] [list $port_x $y] $trunk_step]
    if {$y == $trunk_y} { set points {} }
    lappend points {*}[leg_points [list $port_x $y] [list $centre_x $y] $trunk_step]
    set head [buffer_leg [tap_pins $taps] $points $clock_buffer $name]
    strip_tree $centre_x $y $taps $name
    return $head
}

set slice_head [strip_root $slice_taps $trunk_y slice_trunk]
set south_head [strip_root $south_taps $trunk_y south_tree]
set band_head [strip_root $band_taps $band_y band_tree]

# BALANCE
# Arrivals are compared at SS, each midway between early and late. Delay is added with small buffers
# beside the head of the early side.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set delay_buffer BUFx2_ASAP7_75t_SL

# Inserts count buffers ahead of the loads, beside the first of them, and returns the new head pins.
proc add_delay {loads count} {
    global delay_buffer
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
    lassign [$inst getLocation] x y
    set point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $point \
            -buffer_name clock_delay -net_name clock_delay]
        set loads [list [get_pins [get_full_name $buffer]/A]]
    }
    return $loads
}

# LEAVES
# The leaves of one tree are brought to its latest leaf, a few buffers a pass, ahead of each leaf leg.
set step_delay 16.0
proc pad_leaves {taps} {
    global leaf_heads step_delay
    for {set pass 0} {$pass < 4} {incr pass} {
        estimate_parasitics -placement
        set arrivals [lmap tap $taps {pin_arrival [timer_pin [tap_first $tap]] SS}]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set added 0
        foreach tap $taps arrival $arrivals {
            set count [expr {round(($latest - $arrival) / $step_delay)}]
            if {$count <= 0} continue
            set key [[[tap_first $tap] getInst] getName]
            dict set leaf_heads $key [lindex [add_delay [list [dict get $leaf_heads $key]] $count] 0]
            incr added $count
        }
        if {$added == 0} break
    }
    return [list [tcl::mathfunc::min {*}$arrivals] $latest]
}

puts [format "cts: slice clock gates %.1f to %.1f ps at SS" {*}[pad_leaves $slice_taps]]
puts [format "cts: south registers %.1f to %.1f ps at SS" {*}[pad_leaves $south_taps]]
puts [format "cts: band registers %.1f to %.1f ps at SS" {*}[pad_leaves $band_taps]]

# TOP REGISTERS AND SLICES
# The top's registers must see the edge when the slices' registers do, at the slice pin arrival plus
# the slice's own insertion. Whichever side is early gets the delay, the first buffer's delay setting
# how many follow.
proc lag {side} {
    estimate_parasitics -placement
    set figures [clock_figures SS]
    switch $side {
        top { return [expr {[dict get $figures slice_mean] - [dict get $figures top_mean]}] }
        slices { return [expr {[dict get $figures top_mean] - [dict get $figures slice_mean]}] }
        south - band {
            upvar #0 ${side}_taps taps
            set times [lmap tap $taps {pin_arrival [timer_pin [tap_first $tap]] SS}]
            return [expr {[dict get $figures top_mean] - [tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
}

proc balance {side loads {first ""}} {
    if {$first eq ""} { set first [lag $side] }
    if {$first <= 0} {
        puts [format "cts: %s %.1f ps late at SS, no delay" $side [expr {-$first}]]
        return
    }
    set loads [add_delay $loads 1]
    set left [lag $side]
    set step [expr {$first - $left}]
    if {$step <= 0} { error "a delay buffer ahead of the $side made them no later ($first ps, then $left ps)" }
    set count [expr {1 + max(0, round($left / $step))}]
    set loads [add_delay $loads [expr {$count - 1}]]
    set left [lag $side]
    while {$left > $step / 2 && $count < 40} {
        set loads [add_delay $loads 1]
        incr count
        set left [lag $side]
    }
    puts [format "cts: %s %.1f ps early at SS, %d delay buffers of %.1f ps, %+.1f ps left" $side $first $count $step $left]
}

set first [lag top]
if {$first >= 0} {
    balance top $register_loads $first
} else {
    balance slices [list $slice_head] [expr {-$first}]
}

# SOUTH AND BAND REGISTERS
balance south [list $south_head]
balance band [list $band_head]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival of the built tree.
read_sdc flow/top/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Hold is repaired at both corners with a small margin. About 4,800 endpoints need repair without a
# margin and 12,400 with 10 ps, so the larger margin is left to global routing. One hold repair
# stopped with 69 ps left on the fabric inputs (RSZ-0064), and a second one finished them.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_hold 5
repair_hold 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_stage cts {SS FF}

write_db $build/7_cts.odb
