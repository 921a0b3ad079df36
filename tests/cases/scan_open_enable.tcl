read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Open the scan enable of one register, which leaves its chain structurally whole.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
[$victim findITerm SE] disconnect
puts "fault: scan enable of [$victim getName] left open"

write_db $::env(FAULT_OUT)
