# Clock tree: trunk, root and SRAM branches by script, register trees by the tree builder
source [file join [file dirname [info script]] corners.tcl]
open_corner_stage place
file mkdir $build/cts
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pad_pin {port pin} {
    set term [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst findITerm $pin] }
    }
    error "cts: port $port reaches no pad"
}

# A buffer by script: the odb instance and its output net
proc add_buffer {cell name net_name location args} {
    set result [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $net_name {*}$args]
    set inst [[ord::get_db_block] findInst $result]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [get_full_name $result]] }
    if {$inst eq "NULL"} { error "cts: no instance for the buffer $name" }
    return $inst
}
proc output_net {inst} { [$inst findITerm X] getNet }

proc move_input {inst net} {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
}

# Fanout limit
# Liberty's default fanout limit of 8 binds every net, the reset and scan_en trees among them.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# Trunk
# The pad's core-side pin lies below the core's southwest corner, so the trunk driver sits in the nearest row.
# Each buffer goes in after the driver of the net, so the nets are found from the buffers' pins.
set clock_pin [pad_pin clk p2c]
lassign [$clock_pin getAvgXY] found pad_x pad_y
set driver_location [list [microns [expr {max($pad_x, [$core xMin] + [dbu 10])}]] [microns [expr {[$core yMin] + [dbu 10]}]]]
set centre [list [microns [expr {([$core xMin] + [$core xMax]) / 2}]] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
set driver [add_buffer sg13g2_buf_16 clk_trunk_driver clk_pad $driver_location -net [[$clock_pin getNet] getName]]
set root [add_buffer sg13g2_buf_16 clk_root clk_trunk $centre -net [[output_net $driver] getName]]
set lanes [add_buffer sg13g2_buf_16 clk_core clk_root $centre -net [[output_net $root] getName]]
set trunk [[$root findITerm A] getNet]
set root_net [[$lanes findITerm A] getNet]
set core_net [output_net $lanes]
if {[llength [$trunk getITerms]] != 2 || [llength [$root_net getITerms]] != 2} { error "cts: the trunk is not a chain of single loads" }

# SRAM branches
# Each SRAM clock pin gets a buffer of its own next to it, fed straight from the root.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $core_net} { error "cts: [$inst getName]/A_CLK is not on the core clock" }
    lassign [$pin getAvgXY] found pin_x pin_y
    set step [expr {[$inst getOrient] eq "MX" ? [dbu 14] : -[dbu 14]}]
    set label [lindex [split [$inst getName] .] end-1]
    if {$label eq "u_sram"} { set label [lindex [split [$inst getName] .] end-2] }
    set buffer [add_buffer sg13g2_buf_8 clk_sram_$label clk_sram_$label [list [microns $pin_x] [microns [expr {$pin_y + $step}]]] \
        -load_pins [list [$inst getName]/A_CLK]]
    move_input $buffer $root_net
    lappend sram_pins [list [$inst getName] $label $buffer]
}
if {[llength [$root_net getITerms]] != 9} { error "cts: the root drives [expr {[llength [$root_net getITerms]] - 1}] loads, not 8" }
detailed_placement

# Trunk and root wires: double width and spacing, Metal5 and TopMetal1
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $trunk $root_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    route_net_on_layers [get_nets [$net getName]] Metal5-TopMetal1
    set_dont_touch [get_nets [$net getName]]
}
foreach inst [list $driver $root $lanes {*}[lmap entry $sram_pins { lindex $entry 2 }]] {
    set_dont_touch [get_cells [$inst getName]]
}

# Register trees
# The tree builder starts at the clock ports and stops at the scripted nets, which are dont_touch, so it builds the
# core tree below clk_core and the sample and SPI trees behind their test-mode clock muxes, and balances the
# gated branches against the free ones. Liberty's fanout limit of 8 holds on clock nets too.
# The slew aim is at the slow corner. Built to 0.18 ns there, the routed leaves reached 0.33 ns on registers
# whose leaf wire left a macro channel, so the aim is 0.15 ns and a leaf cluster spans at most 60 um.
set_dont_touch [get_nets [[[$driver findITerm A] getNet] getName]]
foreach entry $sram_pins { set_dont_touch [get_nets [[output_net [lindex $entry 2]] getName]] }
build_clock_tree 0.3 0.15 -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -apply_ndr none
report_cts -out_file $build/cts/cts.rpt

# Port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Clock latency at a pin, midway between early and late of the rising edge, at the slow corner
proc latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return {} }
    expr {($early + $late) / 2.0}
}

# Registers that capture an SRAM's read data, up to four cells behind it
proc capture_pins {inst} {
    set found {}
    set queue [lmap iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_*df* $master]} {
                    lappend found "[$load getName]/CLK"
                } elseif {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]} {
                    foreach out [$load getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] } }
                }
            }
        }
        set queue [lsort -unique $next]
    }
    lsort -unique $found
}

# Core registers, and their spread
set core_registers {}
set spread {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set time [latency $pin]
    if {$time eq ""} continue
    lappend core_registers [get_full_name $pin]
    lappend spread $time
}
puts [format "cts: %d registers on clk, latency %.3f to %.3f ns, mean %.3f ns" [llength $spread] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [expr {[tcl::mathop::+ {*}$spread] / [llength $spread]}]]

# SRAM branch balance
# Each branch gets delay buffers ahead of its SRAM until the SRAM clock lies 0 to 0.3 ns before the mean of
# its capture registers. Early is the safe side: the read path gains and the write side's hold eases.
foreach entry $sram_pins { unset_dont_touch [get_nets [[output_net [lindex $entry 2]] getName]] }
set balance [open $build/cts/sram_branches.rpt w]
puts $balance [format "%-12s %9s %9s %9s %7s" sram registers capture sram buffers]
foreach entry $sram_pins {
    lassign $entry name label buffer
    # The FIFO's clk port only writes, so its branch follows the mean of the core registers.
    set pins [capture_pins [$block findInst $name]]
    set times [lsearch -all -inline -not [lmap pin $pins { latency [get_pins $pin] }] {}]
    if {![llength $times]} { set times $spread }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sram_pin [get_pins $name/A_CLK]
    set added 0
    while {[latency $sram_pin] < $target - 0.15 && $added < 40} {
        set sram [$block findInst $name]
        lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
        set step [expr {[$sram getOrient] eq "MX" ? [dbu 12] : -[dbu 12]}]
        set delay [add_buffer sg13g2_buf_2 clk_sram_${label}_delay clk_sram_${label}_delay \
            [list [microns $pin_x] [microns [expr {$pin_y + $step}]]] -load_pins [list [get_full_name $sram_pin]]]
        set_dont_touch [get_cells [$delay getName]]
        estimate_parasitics -placement
        incr added
    }
    puts $balance [format "%-12s %9d %9.3f %9.3f %7d" $label [llength $times] $target [latency $sram_pin] $added]
}
close $balance
detailed_placement
estimate_parasitics -placement
report_corners $build/cts/before_repair.rpt

# Timing repair on the tree
# Hold into the SRAMs needs margin beyond the flow's estimate, so every end aims at 0.1 ns.
# Setup keeps 0.15 ns in hand, since sign-off times the slow corner on 1.12 times the extracted RC.
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $build/cts/check_placement.rpt

# Reports
estimate_parasitics -placement
report_corners $build/cts/timing.rpt
report_clock_latency -digits 3 >> $build/cts/timing.rpt
report_clock_skew -digits 3 >> $build/cts/timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20 -digits 3 > $build/cts/limits.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $build/cts/timing.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $build/cts/timing.rpt

save_stage cts
