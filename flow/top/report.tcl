# SLICE INSERTION
# OpenSTA gives Tcl no access to the clock tree path of a timing model, so the slice's own insertion,
# from its clock pin to its earliest and latest register, is read from the view's text. The values
# are nominal and in ps.
proc slice_view_insertion {corner} {
    global slice_views
    set view [lindex [glob -nocomplain $slice_views/wb_slice*$corner*.lib] 0]
    if {$view eq ""} { error "no $corner Liberty view of wb_slice in $slice_views" }
    set file [open $view]
    set text [read $file]
    close $file
    set found {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
        if {![regexp $pattern $text -> value]} { error "no ${side}_clock_tree_path on the clock pin in $view" }
        lappend found $value
    }
    return $found
}

# The ctl_clk arrival of a rising edge at one pin and corner, midway between early and late, in ps
proc pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times ctl_clk $corner]]
}

# CLOCK FIGURES
# ctl_clk arrivals at one corner in ps, each midway between early and late: the top's registers,
# the slice clock pins, and the slices' registers as pin arrival plus the view's insertion.
proc clock_figures {corner} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure ctl_clk] name arrivals means
    set top {}
    dict for {pin times} $arrivals { lappend top [sta::time_sta_ui [dict get $times $corner]] }
    set top [lsort -real $top]

    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wb_slice"} continue
        dict set pins [$inst getName] [pin_arrival [get_pins [$inst getName]/ctl_clk] $corner]
    }
    set pin_times [lsort -real [dict values $pins]]
    lassign [slice_view_insertion $corner] inside_min inside_max

    return [dict create \
        top_min [lindex $top 0] top_max [lindex $top end] top_mean [sta::time_sta_ui [dict get $means $corner]] \
        top_count [llength $top] pins $pins pin_min [lindex $pin_times 0] pin_max [lindex $pin_times end] \
        pin_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}] \
        inside_min $inside_min inside_max $inside_max \
        slice_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times] + ($inside_min + $inside_max) / 2}]]
}

# STAGE REPORTS
# Slack, ctl_clk and hclk arrivals and the port registers of one stage at each loaded corner, with the
# worst paths. The cluster figures join the top's registers with the slices' registers from their views.
proc report_stage {stage corners} {
    global build
    set reports $build/reports
    file mkdir $reports
    set summary [open $reports/${stage}_summary.rpt w]

    # Registers on the fabric and DFI port paths
    set fabric_inputs [get_ports {fab*_cmd_valid fab*_cmd_write fab*_cmd_addr* fab*_cmd_tag* fab*_wdata_valid fab*_wdata[*]}]
    set port_outputs [get_ports {fab*_cmd_ready fab*_wdata_credit dfi* rtag* pwr_sr_hold*}]
    set port_flops {}
    set ends [concat [get_fanout -from $fabric_inputs -endpoints_only -flat] \
        [get_fanin -to $port_outputs -startpoints_only -flat]]
    foreach pin $ends {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance]} { dict set port_flops $instance 1 }
    }

    lassign [::clock_arrival::measure ctl_clk] name arrivals means
    lassign [::clock_arrival::measure hclk] hclk_name hclk_arrivals hclk_means
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $tns $hold]

        if {![dict exists $means $corner]} {
            puts $summary "$stage $corner: ctl_clk is ideal"
            continue
        }
        set clock [clock_figures $corner]
        dict with clock {
            puts $summary [format "%s %s: top registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (%d registers)" \
                $stage $corner $top_min $top_max $top_mean [expr {$top_max - $top_min}] $top_count]
            puts $summary [format "%s %s: slice pins %.1f to %.1f ps, slice insertion from the view %.1f to %.1f ps" \
                $stage $corner $pin_min $pin_max $inside_min $inside_max]
            puts $summary "$stage $corner: slice pins [join [lmap {slice time} $pins {format %s\ %.1f $slice $time}] {, }]"
            set earliest [expr {min($top_min, $pin_min + $inside_min)}]
            set latest [expr {max($top_max, $pin_max + $inside_max)}]
            puts $summary [format "%s %s: cluster registers %.1f to %.1f ps, skew %.1f ps, latest late arrival %.1f ps, top mean %+.1f ps from the slices' mean" \
                $stage $corner $earliest $latest [expr {$latest - $earliest}] [expr {1.05 * $latest}] [expr {$top_mean - $slice_mean}]]
        }

        set mean [dict get $means $corner]
        set port_offset 0
        set port_worst ""
        dict for {pin times} $arrivals {
            set time [dict get $times $corner]
            set instance [get_full_name [$pin instance]]
            if {[dict exists $port_flops $instance] && abs($time - $mean) > abs($port_offset)} {
                set port_offset [expr {$time - $mean}]
                set port_worst $instance
            }
        }
        puts $summary [format "%s %s: %d port registers, farthest from the top mean %+.1f ps (%s)" $stage $corner \
            [dict size $port_flops] [sta::time_sta_ui $port_offset] $port_worst]

        if {[dict exists $hclk_means $corner]} {
            set times [lsort -real [lmap {pin corner_times} $hclk_arrivals {dict get $corner_times $corner}]]
            puts $summary [format "%s %s: hclk registers %.1f to %.1f ps, skew %.1f ps" $stage $corner \
                [sta::time_sta_ui [lindex $times 0]] [sta::time_sta_ui [lindex $times end]] \
                [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]]
        }

        report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_$corner.rpt
    }
    close $summary

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    puts [exec cat $reports/${stage}_summary.rpt]
}
