source flow/common/handoff_level.tcl
set failures 0

# Each view is read in its own catch, so that one that fails does not hide the state of the others.
proc check {view body} {
    global failures
    if {[catch {uplevel 1 $body} result]} {
        puts "$view: FAIL, $result"
        incr failures
    } else {
        puts "$view: PASS, $result"
    }
}

proc port_names {} {
    return [lsort [lmap port [get_ports *] {get_name $port}]]
}

# FILES
# Every file of the set must be there and hold something. The LVS netlist gets no reader of its own,
# since it comes from the same command as the netlist read below. The SDCs and the UPF are read back
# apart, in a folder without the checkout (flow/common/handoff_constraints.tcl).
foreach file $::env(HANDOFF_FILES) {
    if {![file exists $out/$file] || [file size $out/$file] == 0} {
        puts "$file: FAIL, missing or empty"
        incr failures
    }
}

# NETLIST
read_level_corners SS
check $design.v {
    read_verilog $out/$design.v
    link_design $design
    format "%d ports, %d instances" [llength [get_ports *]] [llength [get_cells *]]
}

# PARASITICS
# CTS dummy loads and unused tie cells drive nets with no load, which the SPEF leaves out.
check $design.spef {
    read_spef $out/$design.spef
    set report $::env(HANDOFF_LOGS)/${design}_unannotated.txt
    report_parasitic_annotation -report_unannotated > $report
    set block [ord::get_db_block]
    set missed {}
    set unloaded 0
    foreach line [split [exec cat $report] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} { error "unannotated driver $name is not in the netlist" }
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr unloaded
        } else {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        error "[llength $missed] driven nets have no parasitics, the first at [lindex $missed 0]"
    }
    format "every driver with a load is annotated, %d drivers without a load" $unloaded
}

# ABSTRACT
check $design.lef {
    read_lef $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "no macro $design" }
    if {[$master getType] ne "BLOCK"} { error "macro $design is of class [$master getType]" }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend signals [$mterm getName]
        }
    }
    if {[lsort $signals] ne [port_names]} { error "signal pins differ from the netlist's ports" }
    if {[llength $supplies] == 0} { error "no supply pins" }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    format "%.3f x %.3f um, %d signal pins, supply pins %s" [expr {double([$master getWidth]) / $units}] \
        [expr {double([$master getHeight]) / $units}] [llength $signals] [lsort $supplies]
}

# TIMING VIEWS
foreach corner {SS TT FF} {
    check ${design}_$corner.lib {
        read_liberty $out/${design}_$corner.lib
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        if {$cell eq ""} { error "no cell $design in library ${design}_$corner" }
        foreach name [port_names] {
            if {[llength [get_lib_pins -quiet ${design}_$corner/$design/$name]] != 1} { error "no pin $name" }
        }
        set arcs [llength [concat {*}[get_timing_edges -of_objects $cell]]]
        if {$arcs == 0} { error "no timing arcs" }
        format "%d timing arc sets over every port" $arcs
    }
}

if {$failures} {
    puts "openroad read-back: FAIL, $failures views"
    exit 1
}
puts "openroad read-back: PASS"
