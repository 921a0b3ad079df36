# A hand-off SDC that stands alone but constrains a port of the cluster, which the slice does not have.
# The read-back must refuse the name that matches nothing.
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_propagated_clock [get_clocks ctl_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 2700 -clock [get_clocks ctl_clk] -max [get_ports {scan_in[*]}]
set_input_delay 200 -clock [get_clocks ctl_clk] -min [get_ports {scan_in[*]}]
set_input_delay 2700 -clock [get_clocks ctl_clk] -max [get_ports {fab0_cmd_valid}]
