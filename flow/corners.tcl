# Slow and fast corners for the stages from the clock tree on
source [file join [file dirname [info script]] common.tcl]

array set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set io_suffix {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
array set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}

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

# The flow frees scan_en in func, so that repair builds its buffer tree, and leaves its hold untimed, since
# sign-off holds it constant in each mode. Timed, its pin-edge budget drew 612 hold buffers.
# The shift mode gets scenes of its own, so that hold repair also pads the inputs that shift times from the
# clock pin's edge, 2.5 ns ahead of the registers' clock.
proc read_flow_constraints {} {
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set_mode func
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    if {$built} { set_propagated_clock [all_clocks] }

    read_constraints $::env(SHIFT_SDC) -mode shift
    set_mode shift
    if {$built} { set_propagated_clock [all_clocks] }
    if {![info exists ::shift_scenes]} {
        foreach corner {slow fast} {
            set libraries [list sg13g2_stdcell_$::corner_suffix($corner) sg13g2_io_$::io_suffix($corner)]
            foreach name [design_macros] { lappend libraries ${name}_$::sram_suffix($corner) }
            define_scene shift_$corner -mode shift -liberty $libraries
        }
        set ::shift_scenes 1
    }
    set_mode func
}

# Every stage after the clock tree reads the SDC in its form for a built tree, with propagated clocks.
proc open_corner_stage {stage} {
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_db $::build/$stage/$stage.odb
    read_corner_libraries [design_macros]
    read_flow_constraints
    source $::platform/setRC.tcl
    use_extraction_rules $::platform/IHP_rcx_patterns.rules
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Slack and hold at both corners, into a report file
proc report_corners {file} {
    set out [open $file w]
    foreach corner {slow fast shift_slow shift_fast} {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts $out [format "%-10s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner {*}$figures]
    }
    close $out
}
