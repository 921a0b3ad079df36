read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# The clamp of slice 0's dfi_wrdata_en[0] takes the slice output on both inputs, so it passes the
# slice whatever the isolation state.
set slice [$block findInst u_slice0]
set output [[$slice findITerm {dfi_wrdata_en[0]}] getNet]
set clamps {}
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $slice && [$iterm isInputSignal]} { lappend clamps [$iterm getInst] }
}
if {[llength $clamps] != 1} {
    puts "fault: FAIL, [$output getName] reaches [llength $clamps] cells, expected its clamp alone"
    exit 1
}
set clamp [lindex $clamps 0]
foreach iterm [$clamp getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $output} {
        $iterm disconnect
        $iterm connect $output
    }
}
puts "fault: [$clamp getName] ([[$clamp getMaster] getName]) takes [$output getName] on every input"

write_db $::env(FAULT_OUT)
