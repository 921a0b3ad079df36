# STATUS RESET ON THE ROUTED TOP
# Gives status_q and status_taken_q in u_ahb_regs their reset on hresetn, on the routed database of
# the RTL before the mend, as synthesis of the mended RTL maps it: an AND (an OR for the bit that
# resets to 1) on each D, and the clock gate enabled while hresetn is low. The flops take the names
# that synthesis gives them, so that the final netlist pairs with the synthesised one by name.
source flow/top/libraries.tcl
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7

if {[$block findInst {u_ahb_regs/status_taken_q$_SDFF_PN0_}] ne "NULL"} {
    error "the database already has the STATUS reset"
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

proc new_cell {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# FLOPS
set flops {}
for {set bit 0} {$bit < 22} {incr bit} {
    set flop [$block findInst "u_ahb_regs/status_q\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} { error "no flop for status_q\[$bit\]" }
    lappend flops $flop
}
set taken [$block findInst {u_ahb_regs/status_taken_q$_DFF_P_}]
set gate [$block findInst u_ahb_regs/u_status_clock_gate/u_icg]
if {$taken eq "NULL" || $gate eq "NULL"} { error "no status_taken_q or status clock gate" }

set sum_x 0
set sum_y 0
foreach flop [concat $flops $taken $gate] {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength [concat $flops $taken $gate]]
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# RESET SOURCE
# The nearest net of the hresetn buffer tree feeds a buffer of its own for the new loads.
set tree {}
set frontier [list [[$block findBTerm hresetn] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
    }
}
set source ""
set best 1e18
foreach net $tree {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set source $net
    }
}
puts "status reset: hresetn from [$source getName], [expr {$best / 1000.0}] um from the flops"

set before [net_pins]
global_route -start_incremental

set reset_n [new_net u_ahb_regs/status_reset_n]
set reset [new_net u_ahb_regs/status_reset]
set buffer [new_cell u_ahb_regs/status_reset_buf BUFx4f_ASAP7_75t_R $centre_x $centre_y]
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect $reset_n
set inverter [new_cell u_ahb_regs/status_reset_inv INVx2_ASAP7_75t_R $centre_x $centre_y]
[$inverter findITerm A] connect $reset_n
[$inverter findITerm Y] connect $reset

# D INPUTS
# status_q[4] is the isolated flag, which the sequencer holds at 1 in reset.
set renamed {}
set bit 0
foreach flop $flops {
    lassign [$flop getLocation] x y
    set data [[$flop findITerm D] getNet]
    set next [new_net u_ahb_regs/status_next_$bit]
    if {$bit == 4} {
        set cell [new_cell u_ahb_regs/status_reset_or_$bit OR2x2_ASAP7_75t_R $x $y]
        [$cell findITerm B] connect $reset
        lappend renamed $flop {$_DFF_P_} {$_SDFF_PN1_}
    } else {
        set cell [new_cell u_ahb_regs/status_reset_and_$bit AND2x2_ASAP7_75t_R $x $y]
        [$cell findITerm B] connect $reset_n
        lappend renamed $flop {$_DFF_P_} {$_SDFF_PN0_}
    }
    [$cell findITerm A] connect $data
    [$cell findITerm Y] connect $next
    move_pin $flop D $next
    incr bit
}

lassign [$taken getLocation] x y
set data [[$taken findITerm D] getNet]
set next [new_net u_ahb_regs/status_taken_next]
set cell [new_cell u_ahb_regs/status_taken_reset_and AND2x2_ASAP7_75t_R $x $y]
[$cell findITerm A] connect $data
[$cell findITerm B] connect $reset_n
[$cell findITerm Y] connect $next
move_pin $taken D $next
lappend renamed $taken {$_DFF_P_} {$_SDFF_PN0_}

# CLOCK GATE ENABLE
lassign [$gate getLocation] x y
set capture [[$gate findITerm ENA] getNet]
set enable [new_net u_ahb_regs/status_gate_enable]
set cell [new_cell u_ahb_regs/status_gate_reset_or OR2x2_ASAP7_75t_R $x $y]
[$cell findITerm A] connect $capture
[$cell findITerm B] connect $reset
[$cell findITerm Y] connect $enable
move_pin $gate ENA $enable

# PLACEMENT AND WIRES
# Only the new cells move. A net whose pins changed loses its wires, and the ECO's functional round
# routes it with the rest.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match u_ahb_regs/status_*reset* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [net_pins]
set changed 0
dict for {net_name pins} $after {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
global_route -end_incremental
puts "status reset: [expr {[llength $renamed] / 3}] flops, $changed nets to route again"

foreach {flop old new} $renamed {
    $flop rename [string map [list $old $new] [$flop getName]]
}
foreach inst [$block getInsts] {
    if {[string match u_ahb_regs/status_*reset* [$inst getName]]} {
        puts "status reset: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }
}
write_db $::env(ECO_OUTPUT_DB)
