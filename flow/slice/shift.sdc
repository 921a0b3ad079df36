# CLOCK
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# MODE
# Scan enable is high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The register file macro has only a typical view, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {dfi_* rtag_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctl_clk]

# Scan data crosses the cluster from its west edge, so a quarter of the scan period is left outside.
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 2500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Functional ports keep their functional budgets during shift.
set top_inputs [get_ports {rst_n req_valid req_write req_beat req_bank* req_row* req_col* req_tag* req_port* req_data* cfg_* pwr_run pwr_sr_req}]
set_input_delay {*}$outside -max 750 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set other_outputs [get_ports {req_ready wr_credit pwr_state* pwr_idle dfi_* rtag_*}]
set_output_delay {*}$outside -max 750 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
