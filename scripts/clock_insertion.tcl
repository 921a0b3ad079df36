source scripts/timing_session.tcl
set clock_name ctl_clk
set insertion_limit 595.0
set skew_limit 100.0
set out $::env(TIMING_OUT)
file mkdir $out

# ARRIVALS
# Every flip-flop on ctl_clk counts, in both levels. Each is taken at its late rising arrival,
# derate included, so the skew is the spread of one kind of arrival. Macro clock pins are left out.
report_checks > /dev/null
set arrivals {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
if {[llength $arrivals] == 0} {
    puts "clock insertion: FAIL, $corner, no register on $clock_name"
    exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set skew [expr {$latest - $earliest}]

# REPORT
set report [open $out/clock_insertion_$corner.rpt w]
puts $report "earliest and latest register clock pins, late arrival (ps)"
set shown [expr {[llength $arrivals] > 20 ? [concat [lrange $arrivals 0 9] [lrange $arrivals end-9 end]] : $arrivals}]
foreach entry $shown {
    puts $report [format "%-90s %8.1f" {*}$entry]
}
close $report

set failed [expr {$latest > $insertion_limit || $skew > $skew_limit}]
puts [format "clock insertion: %s, %s, %d registers, insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)" \
    [expr {$failed ? "FAIL" : "PASS"}] $corner [llength $arrivals] $earliest $latest $insertion_limit $skew $skew_limit]
if {$failed} { exit 1 }
