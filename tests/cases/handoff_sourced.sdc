# A hand-off SDC in the form once copied from the project, which sources the sign-off command's
# helper and so cannot be read outside this machine. The read-back must refuse it.
create_clock -name ctl_clk -period 1250 [get_ports ctl_clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 750 [get_ports {req_*}]
set_input_delay {*}$outside -min 0 [get_ports {req_*}]
