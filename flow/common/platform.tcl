set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
# Standard cells are read first so that the session keeps their units (ps, fF).
proc corner_libraries {corner} {
    global platform_dir vt_tags
    set libs {}
    foreach tag $vt_tags {
        set vt ${tag}VT
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib
    return $libs
}

proc read_corners {corners} {
    if {[llength $corners] == 1} {
        foreach lib [corner_libraries [lindex $corners 0]] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
}

# CELL USE
# DFFHQx4 has no scan twin, and the rest follow the platform's own list.
proc set_cell_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
}

# PARASITICS
proc set_wire_parasitics {} {
    source $::platform_dir/setRC.tcl
    # Clock wires run on M5, not at the platform's average of the lower layers.
    set_wire_rc -clock -layer M5
}
