read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/[$block getName].v

# CHAINS OF HARDENED BLOCKS
# Each line is: master, scan input pin, scan output pin, registers, inversions.
set inner [dict create]
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach path $::env(SCAN_BLOCKS) {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[llength $line] == 5} {
                lassign $line master input output length inversions
                dict set inner $master $input [list $output $length $inversions]
            }
        }
        close $file
    }
}

# Returns every scan input pin or scan output port that a net reaches through buffers and inverters,
# with the number of inverters passed on the way.
proc scan_loads {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list pin $iterm $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list pin $iterm $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next $inversions] }
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next [expr {$inversions + 1}]] }
        } elseif {[regexp {^(AND|OR)\d} $master]} {
            # The cluster's isolation clamps sit between each slice scan output and its port. Only
            # buffers are followed behind a clamp, since its output may also feed other logic.
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_ports $next $inversions] }
        }
    }
    return $found
}

proc scan_ports {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_ports $next $inversions] }
        }
    }
    return $found
}

# TRACE
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr registers }
}
set visited [dict create]
set failures 0
set chains [open $out/chains.txt w]
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
}]]
foreach input $inputs {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set inversions 0
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            puts "FAIL: $input reaches [llength $loads] scan loads after $length registers, on net [$net getName]"
            incr failures
            break
        }
        lassign [lindex $loads 0] kind term passed
        incr inversions $passed
        if {$kind eq "port"} {
            set end [$term getName]
            break
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {![dict exists $inner $master $pin]} {
                puts "FAIL: no chain table for $master $pin"
                incr failures
                break
            }
            lassign [dict get $inner $master $pin] output count flips
            incr length $count
            incr inversions $flips
            set net [[$inst findITerm $output] getNet]
            continue
        }
        if {[dict exists $visited $inst]} {
            puts "FAIL: $input passes [$inst getName] a second time"
            incr failures
            break
        }
        dict set visited $inst 1
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq "" && $net eq "NULL"} {
        puts "FAIL: $input ends open after $length registers"
        incr failures
    }
    if {$end eq ""} continue
    puts "scan: $input to $end, $length registers, $inversions inversions"
    puts $chains "[$block getName] $input $end $length $inversions"
}
close $chains

# COVERAGE
if {[dict size $visited] != $registers} {
    puts "FAIL: [dict size $visited] of $registers scan registers are on a chain"
    incr failures
}
if {$failures} { exit 1 }
