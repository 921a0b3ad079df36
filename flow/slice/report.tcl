# STAGE REPORTS
# Slack, clock arrivals and port registers of one stage at each loaded corner, with the worst paths.
proc report_stage {stage corners} {
    global build clock_port
    set reports $build/reports
    set summary [open $reports/${stage}_summary.rpt w]

    # Registers that launch to an output or capture from an input. The clock and scan enable are left
    # out, because scan enable is held by case analysis in both modes.
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni [list $clock_port scan_en]} { lappend inputs $port }
    }
    set port_flops {}
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
    foreach pin $ends {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance]} { dict set port_flops $instance 1 }
    }

    lassign [::clock_arrival::measure $clock_port] name arrivals means
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $tns $hold]

        if {![dict exists $means $corner]} continue
        set mean [dict get $means $corner]
        set earliest 1
        set latest -1
        set port_offset 0
        set port_worst ""
        dict for {pin times} $arrivals {
            set time [dict get $times $corner]
            set earliest [expr {min($earliest, $time)}]
            set latest [expr {max($latest, $time)}]
            set instance [get_full_name [$pin instance]]
            if {[dict exists $port_flops $instance] && abs($time - $mean) > abs($port_offset)} {
                set port_offset [expr {$time - $mean}]
                set port_worst $instance
            }
        }
        puts $summary [format "%s %s: clock insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage $corner \
            [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui $mean] \
            [sta::time_sta_ui [expr {$latest - $earliest}]]]
        puts $summary [format "%s %s: %d port registers, farthest from the mean %+.1f ps (%s)" $stage $corner \
            [dict size $port_flops] [sta::time_sta_ui $port_offset] $port_worst]

        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$corner.rpt
    }
    close $summary

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    puts [exec cat $reports/${stage}_summary.rpt]
}
