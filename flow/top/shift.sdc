# CLOCKS
# The tester drives one 100 MHz scan clock into both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {ctl_clk hclk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces isolation off so that the chains reach the slices.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dfi* rtag*}]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# CLUSTER RESET
# The tester holds ctl_rst_n high for the whole shift, because the reset synchroniser's flops are
# outside the chains and a reset would clear them under the tester's feet.
set_case_analysis 1 [get_ports ctl_rst_n]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and compares no functional output while it shifts. Every
# clocked port keeps its hold check, so the outputs get the chain ends' budget, and the shift hold
# stage of the flow repairs them with the other shift paths.
set other_inputs [get_ports -filter "direction == input" {fab* ahb_* hresetn pwr_rail_good}]
set other_outputs [get_ports -filter "direction == output" {fab* ahb_* dfi* rtag* pwr_*}]
set_input_delay {*}$scan_outside -max 2000 $other_inputs
set_input_delay {*}$scan_outside -min 0 $other_inputs
set_output_delay {*}$scan_outside -max 2000 $other_outputs
set_output_delay {*}$scan_outside -min 0 $other_outputs
