# Setup and hold slack through each changed net and at each changed register input, in func, shift and capture,
# at one corner, on one database. The runs before and after the change go into the change's report side by side.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set corner $::env(CORNER)
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set io_suffix {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

read_db $::env(DB)
define_corners $corner
set libraries [list sg13g2_stdcell_$cell_suffix($corner) sg13g2_io_$io_suffix($corner)]
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib
read_liberty -corner $corner $platform/lib/sg13g2_io_$io_suffix($corner).lib
foreach name [design_macros] {
    read_liberty -corner $corner $sram_views/lib/${name}_$sram_suffix($corner).lib
    lappend libraries ${name}_$sram_suffix($corner)
}

# One scene for each mode at this corner
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
foreach mode {shift capture} sdc [list $::env(SHIFT_SDC) $::env(CAPTURE_SDC)] {
    read_constraints $sdc -mode $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
source $platform/setRC.tcl
use_extraction_rules $platform/IHP_rcx_patterns.rules
extract_for_timing $platform/IHP_rcx_patterns.rules

# A net's slack is its driver's, the worst of every path through it
set block [ord::get_db_block]
set points {}
set stream [open $::env(POINTS)]
while {[gets $stream line] >= 0} {
    lassign $line kind name pin
    if {$kind eq "pin"} { lappend points "$name/$pin"; continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend points "-"; continue }
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    lappend points $driver
}
close $stream

# Worst path through a pin in one scene, from the timer's report
proc scene_slack {pin scene side} {
    with_output_to_variable text { report_checks -through $pin -scenes $scene -path_delay $side -format json }
    if {![regexp {"slack":\s*(-?[\d.eE+-]+)} $text - slack]} { return INF }
    return [format %.3f [expr {$slack * 1e9}]]
}

set out [open $::env(OUT) w]
foreach mode {func shift capture} scene [list $corner shift_$corner capture_$corner] {
    foreach point $points {
        if {$point eq "-"} { puts $out "$mode $corner - - -"; continue }
        set pin [get_pins $point]
        puts $out [format "%s %s %s %s %s" $mode $corner $point [scene_slack $pin $scene max] [scene_slack $pin $scene min]]
    }
}
close $out
puts "METAL TIMING DONE"
