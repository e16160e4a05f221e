# Core clock insertion delay and skew at the slow corner

# The specification's limits (ns)
set max_insertion 3.5
set max_skew 0.6
# A net that clocks more sinks than this has not been through the tree builder.
set max_leaf_fanout 100

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_bm_bist_slow_1p08V_125C.lib] { read_liberty $lib }

if {![file exists $::env(DEF)]} { fail "no layout $::env(DEF)" }
read_def $::env(DEF)
read_sdc $::env(SDC)

# Parasitics
# A SPEF comes first, then extraction where the DEF has wires, then an estimate from placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { fail "no parasitics $::env(SPEF)" }
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1 ; break }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        set parasitics "extracted from the routed wires with the kit's rules"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
set_propagated_clock [all_clocks]

# Sinks of the core clock
# The test-mode clock muxes make all_registers count the sample and SPI registers
# under clk too, so each pin is kept only where clk really arrives.
set candidates [all_registers -clock_pins]
foreach macro [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        if {[sta::is_clock $pin]} { lappend candidates $pin }
    }
}
set sinks {}
foreach pin $candidates {
    if {"clk" in [lmap found [get_property $pin clocks] { get_name $found }]} { dict set sinks [get_full_name $pin] $pin }
}
set sinks [dict values $sinks]
if {![llength $sinks]} { fail "no register clock pin is reached by clk" }

# Latency per sink
set latencies {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no clock arrival at [get_full_name $pin]" }
    set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
    lappend latencies [list $arrival [get_full_name $pin] $kind]
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] minimum earliest
lassign [lindex $latencies end] maximum latest
set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
set skew [expr {$maximum - $minimum}]
set pad [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets clk]]] -filter "direction==output"]

puts "clock tree: [llength $sinks] sinks of clk, parasitics $parasitics, slow corner with the constraints' derating"
puts [format "clock tree: pad %s output at %.3f ns" [get_full_name $pad] [get_property $pad arrival_max_rise]]
foreach kind {register sram} {
    set times [lmap entry $latencies { if {[lindex $entry 2] ne $kind} continue; lindex $entry 0 }]
    if {[llength $times]} {
        puts [format "clock tree: %d %s clock pins from %.3f to %.3f ns" [llength $times] $kind [lindex $times 0] [lindex $times end]]
    }
}
puts [format "clock tree: insertion delay from the clk pin min %.3f max %.3f mean %.3f ns" $minimum $maximum $mean]
puts [format "clock tree: skew %.3f ns, earliest %s, latest %s" $skew $earliest $latest]

# No tree
lassign [lsort -stride 2 -index 1 -integer -decreasing $fanout] leaf_net leaf
if {$leaf > $max_leaf_fanout} { fail "no clock tree, net $leaf_net drives $leaf clock pins" }

# Limits
set faults {}
if {$maximum > $max_insertion} { lappend faults [format "insertion delay %.3f ns above %.1f ns" $maximum $max_insertion] }
if {$skew > $max_skew} { lappend faults [format "skew %.3f ns above %.1f ns" $skew $max_skew] }
if {[llength $faults]} { fail [join $faults ", "] }
puts [format "CLOCK TREE PASS: insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $maximum $max_insertion $skew $max_skew]
