# Slow and fast corners for the stages from the clock tree on
source [file join [file dirname [info script]] common.tcl]

proc read_corner_libraries {macros} {
    define_corners slow fast
    set lib $::platform/lib
    read_liberty -corner slow $lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner slow $lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty -corner fast $lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    foreach name $macros {
        read_liberty -corner slow $::sram_views/lib/${name}_slow_1p08V_125C.lib
        read_liberty -corner fast $::sram_views/lib/${name}_fast_1p32V_m55C.lib
    }
}

# The flow times scan_en, so that repair builds its buffer tree and pads shift paths for hold.
# Sign-off holds it in each mode.
proc read_flow_constraints {} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Every stage after the clock tree reads the SDC in its form for a built tree, with propagated clocks.
proc open_corner_stage {stage} {
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_db $::build/$stage/$stage.odb
    read_corner_libraries [design_macros]
    read_flow_constraints
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Slack and hold at both corners, into a report file
proc report_corners {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts $out [format "%-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner {*}$figures]
    }
    close $out
}
