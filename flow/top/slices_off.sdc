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

# SLICES OFF
# VDD_SW is down, so the isolation registers of each slice's two clamp groups hold 1 and the slice clock gates
# are closed. The registers have only an inverted output, so QN is held at 0. The clamps then drive
# constants and the slices' views carry no arrivals.
set_case_analysis 0 [get_pins u_iso_clamp*/isolate_q*/QN]
set_case_analysis 0 [get_pins u_iso_handshake*/isolate_q*/QN]
set_case_analysis 0 [get_pins u_slice_clock*/u_clock_gate/u_icg/ENA]

source flow/top/budgets.sdc
