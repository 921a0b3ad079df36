read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Every reader of queues_idle takes read_queue_empty instead, so the slice reports itself idle and
# enters self-refresh with writes still queued.
set idle [$block findNet queues_idle]
set empty [$block findNet read_queue_empty]
if {$idle eq "NULL" || $empty eq "NULL"} {
    puts "fault: FAIL, the slice has no net queues_idle or read_queue_empty"
    exit 1
}
set moved 0
foreach iterm [$idle getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $empty
        incr moved
    }
}
if {$moved == 0} {
    puts "fault: FAIL, nothing reads queues_idle"
    exit 1
}
puts "fault: $moved inputs moved from queues_idle to read_queue_empty"

write_db $::env(FAULT_OUT)
