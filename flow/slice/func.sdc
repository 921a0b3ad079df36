# CLOCK
create_clock -name ctl_clk -period 1250 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# MODE
# Scan enable is low in functional operation. It also holds the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The register file macro has only a typical view, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT DRIVERS AND LOADS
# The abstract views are written without a driving cell, because write_timing_model adds it to every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {dfi_* rtag_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctl_clk]

# Requests, configuration and power handshake come from registers in the top.
set top_inputs [get_ports {rst_n req_valid req_write req_beat req_bank* req_row* req_col* req_tag* req_port* req_data* cfg_* pwr_run pwr_sr_req scan_in*}]
set_input_delay {*}$outside -max 750 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

set top_outputs [get_ports {req_ready wr_credit pwr_state* pwr_idle scan_out*}]
set_output_delay {*}$outside -max 750 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# DFI and read issue records leave the cluster through the clamp strip.
set dfi_outputs [get_ports {dfi_* rtag_*}]
set_output_delay {*}$outside -max 1020 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs
