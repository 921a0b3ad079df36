source flow/slice/settings.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/6_detail_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set failures 0

proc rule {ok text} {
    global failures
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr failures
    }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
rule [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
    "die is [um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height"
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
rule [expr {$unplaced == 0}] "$unplaced instances unplaced"
rule [expr {$utilization <= $max_placed_utilization}] \
    [format "utilization %.1f%% of the core, at most %s%%" $utilization $max_placed_utilization]

# MACROS
# Beat 0 in the west column at MY, beat 1 in the east at R0, each flush with its core edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
rule [expr {[llength $macros] == 2 * $macros_per_column}] "[llength $macros] $macro_master macros"
foreach inst $macros {
    set box [$inst getBBox]
    regexp {u_sram(\d+)} [$inst getName] -> index
    if {$index < $macros_per_column} {
        set ok [expr {[$inst getOrient] eq "MY" && abs([$box xMin] - [$core xMin]) < 100}]
        rule $ok "[$inst getName] at [$inst getOrient] in the west column"
    } else {
        set ok [expr {[$inst getOrient] eq "R0" && abs([$box xMax] - [$core xMax]) < 100}]
        rule $ok "[$inst getName] at [$inst getOrient] in the east column"
    }
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}

# KEEP-OUTS
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu [expr {$macro_keepout - 0.01}]]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
    }
}
rule [expr {$intruders == 0}] "$intruders cells inside the $macro_keepout um macro keep-out"
# The strip beside each macro's pins keeps room for its hold buffers.
set crowded {}
set fullest 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [ord::microns_to_dbu $macro_keepout]
    set width [ord::microns_to_dbu $hold_strip]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $keepout}]
    } else {
        set x0 [expr {[$box xMin] - $keepout - $width}]
    }
    set x1 [expr {$x0 + $width}]
    set used 0.0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        set dx [expr {min([$cell xMax], $x1) - max([$cell xMin], $x0)}]
        set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + double($dx) * $dy}] }
    }
    set density [expr {100.0 * $used / (double($width) * [$box getDY])}]
    set fullest [expr {max($fullest, $density)}]
    if {$density > $max_strip_density} { lappend crowded [$inst getName] }
}
rule [expr {[llength $crowded] == 0}] [format "hold buffer strips at most %.0f%%, limit %s%% %s" $fullest $max_strip_density $crowded]

# PINS
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
set max_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
foreach {edge patterns} [list north $north_pins south $south_pins west [concat $west_pins $clock_port]] {
    set wrong {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [pin_edge $bterm] ne $edge} { lappend wrong [$bterm getName] }
        }
    }
    rule [expr {[llength $wrong] == 0}] "pins of $patterns on the $edge edge [lrange $wrong 0 4]"
}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} { lappend high [$bterm getName] }
        }
    }
}
rule [expr {[llength $high] == 0}] "signal pins on $max_routing_layer or below [lrange $high 0 4]"

# The clock pin sits at mid-height between the second and third macros of the west column.
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set below 0
set above 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] > [$core xMin] + 100} continue
    if {[$box yMax] <= $clock_y} { incr below } elseif {[$box yMin] >= $clock_y} { incr above }
}
rule [expr {abs([um $clock_y] - $die_height / 2) < 1.0 && $above == 2 && $below == 3}] \
    "$clock_port at [um $clock_y] um, with $above west macros above and $below below"

# ROUTING LAYERS
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_top_layer
close $limits
rule [expr {$max_routing_layer eq $limit_top_layer}] "routing up to $max_routing_layer, limit $limit_top_layer"
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $max_level} { incr high_wires }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} { incr high_wires }
        }
    }
}
rule [expr {$high_wires == 0}] "$high_wires wires above $max_routing_layer"

# SCAN CHAINS
# Each chain is followed from its scan input to a scan output, from QN to SI, through any buffers
# that repair put on the way.
proc chain_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return $loads
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ending ""
    while {$ending eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set ending "[llength $loads] loads"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set ending $load
        } elseif {[dict exists $on_chain [$load getName]]} {
            set ending "a loop"
        } else {
            dict set on_chain [$load getName] $chain
            incr length
            set last $load
            set net [[$load findITerm QN] getNet]
        }
    }
    rule [expr {$ending eq "scan_out\[$chain\]"}] "chain $chain ends at '$ending' after $length registers"
    if {$last ne "" && $sync_first_stages ne ""} {
        rule [expr {![string match $sync_first_stages [$last getName]]}] "chain $chain does not end on a synchroniser"
    }
    lappend lengths $length
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { incr flops }
    if {[string match DFF* $name] || [string match SDFL* $name]} { lappend plain [$inst getName] }
}
rule [expr {[dict size $on_chain] == $flops}] "[dict size $on_chain] of $flops scan registers on chains"
rule [expr {[llength $plain] == 0}] "[llength $plain] registers without scan [lrange $plain 0 4]"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
rule [expr {$longest - $shortest <= 1}] "chain lengths $lengths differ by at most one"

if {$failures} {
    puts "check_floorplan: $failures rules failed on $odb"
    exit 1
}
puts "check_floorplan: all rules pass on $odb"
