source flow/top/libraries.tcl
source flow/top/report.tcl
read_slice_corners {SS FF}
read_db $build/7_cts.odb

# SHIFT-MODE HOLD
# In shift the tester drives one scan clock into both clock pins, so the paths between the hclk and
# ctl_clk trees are timed, and hold is checked on them; in the functional constraints these clocks
# are asynchronous and the paths have no hold check. The hclk tree is far shorter than that of
# ctl_clk, so data from the AHB registers reached the configuration registers without a scan twin
# 182 ps early (first whole sign-off run). Those paths are repaired here,
# with the shift constraints alone in a session of their own: laid over the functional constraints
# in one session, the reference-pin input delays crashed the timer. The functional constraints give
# these paths only set_max_delay bounds, which the added delay keeps.
set ::clock_tree_built 1
read_sdc flow/top/shift.sdc
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so with the shift constraints alone
# the registers behind the 50 clock gates are untimed here, while the sign-off times them. Held at 0
# by case analysis instead, SE lets the clock through with its enable free, as in the sign-off: on
# the final database of 378e55a the configuration capture registers' hold then read -189.8 ps, as
# the sign-off's shift mode did, where without it the flow found no path to them.
set_case_analysis 0 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_propagated_clock [all_clocks]
set_cell_use
set_wire_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

puts "shift mode before repair:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $build/reports/shift_hold_before.rpt
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift mode after repair:"
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $build/reports/shift_hold_after.rpt
report_design_area

write_db $build/7_shift_hold.odb
