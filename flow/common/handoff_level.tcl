set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# LIBRARIES
if {$level eq "slice"} {
    source flow/slice/settings.tcl
    source flow/common/platform.tcl
    proc read_level_corners {corners} { read_corners $corners }
} else {
    source flow/top/libraries.tcl
    set design kunzite_wb
    proc read_level_corners {corners} { read_slice_corners $corners }
}
