# Capture mode timing by check class and clock tree, one corner a session
# Environment: DEF, SPEF, SDC, CORNER (slow, typ or fast)

proc fail {message} {
    puts "CAPTURE CLASSES FAIL: $message"
    exit 1
}

foreach name {DEF SPEF SDC CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
array set corner_files {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![info exists corner_files($::env(CORNER))]} { fail "unknown corner $::env(CORNER)" }
lassign $corner_files($::env(CORNER)) cells pads srams

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {1P_256x32 1P_256x48 1P_64x64 2P_256x32}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $platform/lib/sg13g2_io_$pads.lib
foreach macro $macros { read_liberty $sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$srams.lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Clock trees
# Every register is listed under the tree that clocks it: the core tree from the clk pad, or the sample or SPI
# tree behind its clock mux. Buffers, inverters and clock gates pass a tree on.
set block [ord::get_db_block]
proc tree_sinks {net} {
    set sinks {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|slgcp)} $master] && [$iterm getMTerm] ne "" \
                    && [[$iterm getMTerm] getName] ne "SCE" && [[$iterm getMTerm] getName] ne "GATE"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            } else {
                lappend sinks [string map {\\ ""} [$inst getName]]
            }
        }
    }
    return $sinks
}
proc root_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { fail "no clock root $inst_name" }
    return [[$inst findITerm $pin] getNet]
}
set roots [dict create \
    core [root_net u_pad_s_clk p2c] \
    sample [root_net u_core.u_clk_rst.u_smp_clk_mux.u_cell X] \
    spi [root_net u_core.u_clk_rst.u_spi_clk_mux.u_cell X]]
array set tree_of {}
dict for {tree net} $roots {
    if {$net eq "NULL"} { fail "no root net for the $tree tree" }
    foreach inst [tree_sinks $net] {
        if {[string match "u_core.u_clk_rst.u_*_clk_mux.u_cell" $inst]} { continue }
        set tree_of($inst) $tree
    }
}

# Register arrivals by tree
puts "CORNER $::env(CORNER)"
report_worst_slack -max
report_worst_slack -min
foreach tree {core sample spi} {
    set arrivals {}
    foreach {inst t} [array get tree_of] {
        if {$t ne $tree} { continue }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/CLK]
        if {$pin eq ""} { continue }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq ""} { continue }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} { fail "no register arrival on the $tree tree" }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    puts [format "TREE %-6s registers %5d insertion min %.3f mean %.3f max %.3f ns" $tree [llength $arrivals] \
        [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

# Endpoints by class
set classes [dict create \
    data {*/D} scan_data {*/SCD} scan_enable {*/SCE} gate_enable {*/GATE} lockup {scan_lockup_*/D} sram {*u_macro/*}]
dict for {class pattern} $classes {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$class eq "data" && ![string match sg13g2_sdf* $cell]} { continue }
        if {$class eq "sram" && ([get_property $pin direction] ne "input" || [string match *_CLK [get_name $pin]])} { continue }
        if {$class eq "scan_enable" && [string match sg13g2_slgcp* $cell]} { set class_name gate_test_enable } else { set class_name $class }
        dict lappend sets $class_name $pin
    }
}
foreach class {data scan_data scan_enable gate_enable gate_test_enable lockup sram} {
    if {![dict exists $sets $class]} { fail "no endpoint of class $class" }
    foreach {check property} {setup slack_max hold slack_min} {
        set timed 0
        set failing 0
        set total 0.0
        set worst INF
        set worst_pin ""
        foreach pin [dict get $sets $class] {
            set slack [get_property $pin $property]
            if {$slack eq "INF" || $slack eq "" || $slack > 1e20} { lappend untimed($class,$check) [get_full_name $pin] ; continue }
            incr timed
            if {$slack < 0} { incr failing ; set total [expr {$total + $slack}] }
            if {$worst eq "INF" || $slack < $worst} { set worst $slack ; set worst_pin [get_full_name $pin] }
        }
        if {$worst eq "INF"} {
            puts [format "CLASS %-16s %-5s endpoints %5d timed 0" $class $check [llength [dict get $sets $class]]]
        } else {
            puts [format "CLASS %-16s %-5s endpoints %5d timed %5d failing %d worst %.3f total %.3f at %s" $class $check \
                [llength [dict get $sets $class]] $timed $failing $worst $total $worst_pin]
        }
    }
}

foreach key [lsort [array names untimed]] {
    if {[llength $untimed($key)] <= 10} { puts "UNTIMED $key [join $untimed($key) { }]" }
}

# Worst hold and setup between trees, over the worst path of each data endpoint
proc tree_of_pin {pin} {
    if {[get_property $pin is_port]} { return port }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[info exists ::tree_of($inst)]} { return $::tree_of($inst) }
    return other
}
foreach {check delay} {hold min setup max} {
    array unset worst_pair
    set paths [find_timing_paths -to [dict get $sets data] -path_delay $delay -group_path_count 20000 -endpoint_path_count 1]
    foreach path $paths {
        set pair "[tree_of_pin [get_property $path startpoint]]>[tree_of_pin [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![info exists worst_pair($pair)] || $slack < [lindex $worst_pair($pair) 0]} {
            set worst_pair($pair) [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] 1]
        } else {
            lset worst_pair($pair) 3 [expr {[lindex $worst_pair($pair) 3] + 1}]
        }
    }
    foreach pair [lsort [array names worst_pair]] {
        lassign $worst_pair($pair) slack from to count
        puts [format "PAIR %-5s %-14s paths %5d worst %.3f from %s to %s" $check $pair $count $slack $from $to]
    }
}
puts "CAPTURE CLASSES DONE"
