# CLOCKS
create_clock -name ctl_clk -period 1250 [get_ports ctl_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional operation: scan shift is off and isolation follows the sequencer.
set_case_analysis 0 [get_ports scan_en]
# Test mode low lets the isolation register drive the clamps.
set_case_analysis 0 [get_ports test_mode]

source flow/top/budgets.sdc
