# A clock that reaches the cluster pin 700 ps late, and a setup margin of 2 ns.
set_clock_latency -source 700 [get_clocks ctl_clk]
set_clock_uncertainty -setup 2000 [get_clocks ctl_clk]
