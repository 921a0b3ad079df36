set design $::env(SLVT_DESIGN)
set limit 35.0

# DESIGN
if {[string match *.odb $design]} {
    read_db $design
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_64x64.lef
    if {[info exists ::env(SLVT_LEFS)]} {
        foreach lef $::env(SLVT_LEFS) { read_lef $lef }
    }
    read_verilog $design
    link_design $::env(SLVT_TOP)
}
set block [ord::get_db_block]

# COUNT
# Macros and hardened blocks are left out, and so are fill, tap and decap cells, which switch nothing.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

if {$cells == 0} {
    puts "slvt share: FAIL, no standard cells in $design"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt share: %s, %s %s, %d of %d cells SLVT, %.1f%% against at most %.0f%%" \
    $verdict [$block getName] [file tail $design] $slvt $cells $share $limit]
if {$verdict ne "PASS"} { exit 1 }
