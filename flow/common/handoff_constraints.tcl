set design $::env(HANDOFF_DESIGN)
set view $::env(HANDOFF_VIEW)
set platform $::env(HANDOFF_PLATFORM)

proc fail {message} {
    puts "$::view: FAIL, $message"
    exit 1
}

# Whatever a step prints is kept, and any warning or error fails the view. check_setup prints only
# what it finds, in its own format.
proc quietly {step body} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $body} result]
    set printed [string trim [utl::teeStringEnd]]
    if {$failed} { fail "$step: $result" }
    set complaints [regexp -all -inline -line {^(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $printed]
    if {[llength $complaints]} { fail "$step: [lindex $complaints 0] ([llength $complaints] in all)" }
    if {$step eq "check_setup" && $printed ne ""} { fail "check_setup: [lindex [split $printed \n] 0]" }
    return $result
}

# LIBRARIES
# The session runs in a folder that holds only hand-off files: the level's netlist and abstract, its
# SDCs and UPF, and at the top the slice's abstract and Liberty views. The kit's cells are the only
# files read from outside it. A timing view is read at its own corner, since its derates name that
# corner's libraries.
set corner SS
regexp {_(SS|TT|FF)\.sdc$} $view -> corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $corner]
    }
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if {$design ne "wb_slice"} {
    read_lef wb_slice.lef
    read_liberty wb_slice_$corner.lib
}

# NETLIST
read_verilog $design.v
link_design $design
set block [ord::get_db_block]

# SDC
# The file must stand alone, so it may source nothing. Every name in it must match, and check_setup
# must find no unconstrained endpoint, unclocked register, port without a delay or loop.
if {[string match *.sdc $view]} {
    rename ::source ::handoff_source
    proc ::source {args} { error "source [lindex $args end]: a hand-off SDC must stand alone" }
    quietly read_sdc { read_sdc $view }
    rename ::source {}
    rename ::handoff_source ::source

    # An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would leave the registers
    # behind every clock gate unclocked in shift, where the sign-off times them. SE is held at 0 in
    # this session, after the file, as in the project's timing sessions. The timer's note that this
    # differs from the value that scan_en propagates is expected here.
    suppress_message STA 1521
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
    if {[llength $gate_enables]} { set_case_analysis 0 $gate_enables }
    quietly check_setup { check_setup -verbose }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set file [open $view]
    set exceptions [regexp -all -line {^set_(?:false_path|multicycle_path|max_delay|min_delay)} [read $file]]
    close $file
    puts "$view: PASS, clocks $clocks, $exceptions exceptions, every name matched and check_setup clean"
    exit 0
}

# UPF
# OpenROAD's read_upf holds domains, isolation and level shifters, but has no supply ports, nets, sets
# or power states, no -include_scope or -supply on a domain, and no -elements, -isolation_supply or
# -no_isolation on isolation. Those parts are read by the commands below instead. Each supply is
# declared before use and each supply port is a supply pin of the level's abstract, each element is an
# instance of its domain or that instance's port, and each isolation signal is a net, a pin or a
# register under its RTL name. What OpenROAD can hold is then passed to its own command.
read_lef $design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "no macro $design in $design.lef" }
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins [$mterm getName] }
}
set declared {}

proc parse {command arguments keys flags} {
    set name ""
    set found {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $flags} {
            dict set found $word 1
        } elseif {$word in $keys} {
            incr index
            dict lappend found $word [lindex $arguments $index]
        } elseif {[string match -* $word]} {
            error "$command: option $word is not read here"
        } elseif {$name eq ""} {
            set name $word
        } else {
            error "$command: extra argument $word"
        }
    }
    return [list $name $found]
}

proc option {options key} {
    return [expr {[dict exists $options $key] ? [join [dict get $options $key]] : ""}]
}

proc need {kind name} {
    if {![dict exists $::declared $kind $name]} { error "$kind $name is used before it is declared" }
}

# SUPPLIES AND POWER STATES
proc upf_version {version} {
    if {$version ni {2.0 2.1}} { error "UPF version $version" }
}

proc create_supply_port {args} {
    lassign [parse create_supply_port $args {-direction} {}] name options
    if {$name ni $::supply_pins} { error "supply port $name is not a supply pin of $::design.lef ($::supply_pins)" }
    dict set ::declared port $name 1
}

proc create_supply_net {args} {
    lassign [parse create_supply_net $args {} {}] name options
    dict set ::declared net $name 1
}

proc connect_supply_net {args} {
    lassign [parse connect_supply_net $args {-ports} {}] name options
    need net $name
    foreach port [option $options -ports] { need port $port }
}

proc create_supply_set {args} {
    lassign [parse create_supply_set $args {-function} {}] name options
    foreach function [dict get $options -function] {
        lassign $function role net
        if {$role ni {power ground}} { error "supply set $name: function $role" }
        need net $net
    }
    dict set ::declared set $name 1
}

proc add_port_state {args} {
    lassign [parse add_port_state $args {-state} {}] name options
    need port $name
    foreach state [dict get $options -state] { dict set ::declared state $name [lindex $state 0] 1 }
}

proc create_pst {args} {
    lassign [parse create_pst $args {-supplies} {}] name options
    set supplies [option $options -supplies]
    foreach supply $supplies { need port $supply }
    dict set ::declared pst $name $supplies
}

proc add_pst_state {args} {
    lassign [parse add_pst_state $args {-pst -state} {}] name options
    set pst [option $options -pst]
    need pst $pst
    set supplies [dict get $::declared pst $pst]
    set states [option $options -state]
    if {[llength $states] != [llength $supplies]} { error "power state $name gives [llength $states] states for [llength $supplies] supplies" }
    foreach supply $supplies state $states {
        if {![dict exists $::declared state $supply $state]} { error "power state $name: $supply has no state $state" }
    }
}

# DOMAINS, ISOLATION AND LEVEL SHIFTERS
rename ::create_power_domain ::openroad_create_power_domain
proc create_power_domain {args} {
    lassign [parse create_power_domain $args {-elements -supply} {-include_scope}] name options
    if {[dict exists $options -supply]} {
        foreach supply [dict get $options -supply] { lassign $supply handle set; need set $set }
    }
    set elements [option $options -elements]
    foreach element $elements {
        if {[$::block findInst $element] eq "NULL"} { error "domain $name: no instance $element" }
    }
    dict set ::declared domain $name $elements
    if {[llength $elements]} {
        openroad_create_power_domain -elements $elements $name
    } else {
        openroad_create_power_domain $name
    }
}

proc check_element {domain element} {
    set split [string last / $element]
    set instance [string range $element 0 $split-1]
    set port [string range $element $split+1 end]
    if {$instance ni [dict get $::declared domain $domain]} { error "$element is not in domain $domain" }
    set master [[$::block findInst $instance] getMaster]
    if {[$master findMTerm $port] ne "NULL"} return
    foreach mterm [$master getMTerms] {
        if {[string match "$port\\\[*\\\]" [$mterm getName]]} return
    }
    error "instance $instance has no port $port"
}

proc check_signal {signal} {
    if {[$::block findNet $signal] ne "NULL" || [$::block findITerm $signal] ne "NULL"} return
    if {![info exists ::registers]} { set ::registers [lmap cell [all_registers -cells] {get_full_name $cell}] }
    if {[lsearch -glob $::registers "$signal\$*"] >= 0} return
    error "isolation signal $signal is no net, pin or register"
}

rename ::set_isolation ::openroad_set_isolation
proc set_isolation {args} {
    set keys {-domain -elements -clamp_value -isolation_supply -isolation_signal -isolation_sense -location -applies_to}
    lassign [parse set_isolation $args $keys {-no_isolation}] name options
    set domain [option $options -domain]
    need domain $domain
    foreach element [option $options -elements] { check_element $domain $element }
    foreach set [option $options -isolation_supply] { need set $set }
    dict set ::declared isolation $name 1
    if {[dict exists $options -no_isolation]} return
    check_signal [option $options -isolation_signal]
    set passed {}
    foreach key {-domain -clamp_value -isolation_signal -isolation_sense -location -applies_to} {
        if {[dict exists $options $key]} { lappend passed $key [option $options $key] }
    }
    openroad_set_isolation {*}$passed $name
}

rename ::set_level_shifter ::openroad_set_level_shifter
proc set_level_shifter {args} {
    set index [lsearch -exact $args -domain]
    if {$index >= 0} { need domain [lindex $args $index+1] }
    openroad_set_level_shifter {*}$args
}

proc declared {kind} {
    return [expr {[dict exists $::declared $kind] ? [lsort [dict keys [dict get $::declared $kind]]] : {}}]
}

quietly read_upf { read_upf -file $view }
set domains [lsort [lmap domain [$block getPowerDomains] {$domain getName}]]
if {$domains ne [declared domain]} { fail "the database holds domains $domains, the file declares [declared domain]" }
puts "$view: PASS, supplies [declared port], domains $domains, [llength [declared isolation]] isolation strategies\
    ([llength [$block getIsolations]] with a clamp)"
