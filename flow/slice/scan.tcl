source flow/slice/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
read_corners SS
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set_cell_use

# SWAP
set flops [scan_swap $block scan_en]
puts "scan: [llength $flops] registers swapped to SDFH"
set left [unscanned_registers $block]
if {[llength $left]} { error "registers without scan: [lrange $left 0 9]" }

# ROUGH PLACEMENT
# Chains are stitched from a placement without timing, and the next stage places again with them.
global_placement -density $place_density

# STITCH
set chained {}
foreach flop $flops {
    set root [clock_root [$flop findITerm CLK]]
    if {$root ne $scan_clock} { error "[$flop getName] is clocked from '$root', not $scan_clock" }
    lappend chained $flop
}
set inputs {}
set outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
}
scan_stitch $block $chained $inputs $outputs $sync_first_stages

write_db $build/4_scan.odb
