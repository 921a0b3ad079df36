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

# CTL_CLK FABRIC PORTS
set ctl_outside [at_mean_arrival ctl_clk]
set fabric_inputs [get_ports {fab*_cmd_valid fab*_cmd_write fab*_cmd_addr* fab*_cmd_tag* fab*_wdata_valid fab*_wdata[*]}]
set fabric_outputs [get_ports {fab*_cmd_ready fab*_wdata_credit}]
set_input_delay {*}$ctl_outside -max 500 $fabric_inputs
set_input_delay {*}$ctl_outside -min 0 $fabric_inputs
set_output_delay {*}$ctl_outside -max 500 $fabric_outputs
set_output_delay {*}$ctl_outside -min 0 $fabric_outputs

# The reset synchroniser's output gates both outputs, so that they fall as soon as ctl_rst_n is
# asserted, without a clock edge. Its only clocked transition is the rise at release, and the ready and
# credit registers, which that reset clears, are low through that cycle, so the rise never reaches the
# pins and the path from its clock is false. The top testbench checks that both pins stay low for eight
# cycles after every release.
set_false_path -from [get_pins {u_reset_sync/release_out*/CLK}] -to $fabric_outputs

# CTL_CLK DFI, READ ISSUE RECORDS AND SELF-REFRESH HOLD
set phy_outputs [get_ports {dfi* rtag* pwr_sr_hold*}]
set_output_delay {*}$ctl_outside -max 625 $phy_outputs
set_output_delay {*}$ctl_outside -min 0 $phy_outputs

# CTL_CLK RAIL REQUEST
# pwr_rail_req leaves a register for an off-package regulator and is held for microseconds.
set_output_delay {*}$ctl_outside -max 625 [get_ports pwr_rail_req]
set_output_delay {*}$ctl_outside -min 0 [get_ports pwr_rail_req]

# CTL_CLK ASYNCHRONOUS INPUTS
# Both inputs go only to synchronisers, so the bound keeps their wire short and hold means nothing. The
# zero input delay only gives the paths a start. ctl_rst_n also drops the fabric ready and credit pins
# through the reset synchroniser's asynchronous clear. The timer has no arc from the clear to the flop's
# output, so that assertion is not timed, and it is asynchronous to the fabric in any case.
set async_inputs [get_ports {ctl_rst_n pwr_rail_good}]
set_input_delay {*}$ctl_outside 0 $async_inputs
set_max_delay 1250 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# HCLK AHB-LITE
# hresetn is released in step with hclk and is timed like the bus.
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_outside -max 900 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 900 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# HCLK AND CTL_CLK CROSSINGS
# The clocks are asynchronous. Every single bit that crosses enters a two-flop synchroniser, and the
# configuration and status words are held for several destination cycles by their handshakes, so each
# path only needs to settle within one ctl_clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ctl_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks hclk]

# SCAN PORTS
# The tester drives and reads the chain ends only in shift mode. In the functional modes they are held
# static and nothing outside samples them, so they keep only 100 ps outside and leave the rest of the
# cycle to the cluster. The chains of the east slices run about 700 um from their pins on the west edge.
# Chain 34 runs on hclk.
set ctl_scan_inputs {}
set ctl_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend ctl_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend ctl_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ctl_outside -max 100 $ctl_scan_inputs
set_input_delay {*}$ctl_outside -min 0 $ctl_scan_inputs
set_output_delay {*}$ctl_outside -max 100 $ctl_scan_outputs
set_output_delay {*}$ctl_outside -min 0 $ctl_scan_outputs
set_input_delay {*}$hclk_outside -max 100 [get_ports {scan_in[34]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$hclk_outside -max 100 [get_ports {scan_out[34]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[34]}]
