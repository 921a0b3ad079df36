source scripts/timing_session.tcl
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

# REPORTS
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_${mode}_$corner.rpt
report_tns -max -digits 1 >> $out/setup_${mode}_$corner.rpt
report_tns -min -digits 1 >> $out/hold_${mode}_$corner.rpt

# SLACK
# A mode in which no path is timed has an infinite slack, and fails here too.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failed [expr {$setup < 0 || $hold < 0 || $setup > 1e6 || $hold > 1e6}]
puts [format "flat timing: %s, %s %s, setup %.1f ps, hold %.1f ps, %d slices" \
    [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $setup $hold [llength $blocks]]
if {$failed} { exit 1 }
