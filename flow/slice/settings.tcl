set design wb_slice
set build $::env(SLICE_BUILD)

# FLOORPLAN
# A 2:1 outline holding the synthesized cells and macros at the target utilization
set die_width 89.478
set die_height 177.93
set core_margin 0.54
set target_utilization 53
set macro_master fakeregfile_64x64
set macros_per_column 5
set clock_gap 4.32
set macro_keepout 1.08
set hold_strip 4.32
set max_placed_utilization 70
set max_strip_density 60

# PINS
set north_pins {cfg_* rst_n req_* pwr_run pwr_sr_req wr_credit pwr_state* pwr_idle}
set south_pins {dfi_address* dfi_cs_n* dfi_wrdata_en* dfi_wrdata* dfi_rddata_en* rtag_*}
set west_pins {scan_en scan_in* scan_out*}
set clock_port ctl_clk
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set min_routing_layer M2
set max_routing_layer M6

# SCAN
set scan_chains 4
set scan_clock ctl_clk
set sync_first_stages {}

# PLACEMENT
set place_density 0.62
