set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {$die_width / 2}]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wb_slice"} continue
    regexp {(\d+)$} [$inst getName] -> index
    lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
set slice_box [[lindex $slices 0 1] getBBox]
set slice_width [ord::dbu_to_microns [$slice_box getDX]]
set spine_bottom [ord::dbu_to_microns [$slice_box yMax]]

# FABRIC PORTS
# Each port spans 100 um in the middle of the north edge, port 0 to the west.
set fabric_width 100.0
set fabric_west [expr {$centre_x - 2 * $fabric_width}]
for {set port 0} {$port < 4} {incr port} {
    set x0 [expr {$fabric_west + $port * $fabric_width}]
    set_io_pin_constraint -pin_names [get_ports fab${port}_*] -region top:$x0-[expr {$x0 + $fabric_width}]
}

# DFI, READ ISSUE RECORDS AND SELF-REFRESH HOLD
foreach entry $slices {
    lassign $entry index inst
    set x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set_io_pin_constraint -pin_names [get_ports "dfi${index}_* rtag${index}_* pwr_sr_hold\[$index\]"] \
        -region bottom:$x0-[expr {$x0 + $slice_width}]
}

# SLICE SCAN CHAINS
# A slice's four chain ends sit on the south edge in the channel west of it, below the slice's own
# scan pins at mid-height on its west edge. From the west edge of the cluster the chains of slices
# 6 and 7 ran 700 to 900 um and missed setup in the functional mode by up to 51.8 ps.
foreach entry $slices {
    lassign $entry index inst
    set x0 [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set ends {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend ends [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
    }
    set_io_pin_constraint -pin_names $ends -region bottom:[expr {$x0 - 4.5}]-[expr {$x0 - 0.5}]
}

# AHB-LITE, TOP SCAN, RAIL AND RESET
set_io_pin_constraint -pin_names [get_ports "hclk hresetn ahb_*"] -region top:0-60
set west [get_ports "scan_en test_mode pwr_rail_req pwr_rail_good"]
for {set chain 32} {$chain < 35} {incr chain} {
    lappend west [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_io_pin_constraint -pin_names $west -region left:$spine_bottom-$die_height
set_io_pin_constraint -pin_names [get_ports ctl_rst_n] -region bottom:[expr {$centre_x - 3}]-[expr {$centre_x + 3}]

# CLOCK
# ctl_clk enters in the middle of the south edge, at the foot of the centre channel.
place_pin -pin_name ctl_clk -layer M5 -location [list $centre_x 0] -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
