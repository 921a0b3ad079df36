set corner $::env(TIMING_CORNER)
set top_dir $::env(TIMING_TOP_DIR)
set block_dir $::env(TIMING_BLOCK_DIR)
set top_name kunzite_wb
set block_name wb_slice

# LIBERTY
# Standard cells come first, so that the session keeps their units (ps, fF).
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The platform's own cells carry a timing group on an output pin (STA-1212), which is harmless.
suppress_msg 1212
foreach flavor {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
read_verilog $block_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design $top_name

# PARASITICS
# Every copy of the slice gets the parasitics of the one routed slice, on its own instance path.
read_spef $top_dir/parasitics/$corner.spef
set blocks [get_cells -filter "ref_name == $block_name" *]
if {[llength $blocks] == 0} { error "no $block_name instance in $top_name" }
foreach block $blocks {
    read_spef -path [get_full_name $block] $block_dir/parasitics/$corner.spef
}

# CONSTRAINTS
# Port budgets in the SDC count from the built tree, as they do at sign-off.
set ::clock_tree_built 1
if {[info exists ::env(TIMING_VARS)]} {
    foreach {name value} $::env(TIMING_VARS) {
        set ::$name $value
        set ::env($name) $value
    }
}
foreach sdc $::env(TIMING_SDC) {
    read_sdc $sdc
}
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which then leaves the registers
# behind the clock gates untimed in shift, where the scan enable holds SE at 1; the sign-off times
# them. SE is held at 0 instead, in every mode (the functional modes already hold it there), so that
# the clock passes as it does at the sign-off. Without this the flat shift hold at SS read +16.2 ps
# on the final database of 378e55a, where the sign-off read -189.8 ps into the configuration
# registers behind their gate.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
set_propagated_clock [all_clocks]
