# Metal-only change, second session: the changed nets' routes into the edited database, checks and final views
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/corners.tcl
source $eco_dir/edit_procs.tcl
source $eco_dir/metal_procs.tcl
source $eco_dir/metal_settings.tcl
source $eco_dir/../tools/eco_hooks.tcl
set eco_name $::env(ECO_NAME)
set eco_out $::env(ECO_OUT)
set work $eco_out/work
file mkdir $eco_out/final

set ::clock_tree_built 1
read_db $work/edited.odb
read_corner_libraries [design_macros]
read_flow_constraints
source $platform/setRC.tcl
use_extraction_rules $platform/IHP_rcx_patterns.rules
set block [eco_block]
set routed [read_net_routes $work/changed.def]
puts "$eco_name: routes of $routed nets read"

# Checks of the wiring
with_output_to_variable wiring_text { set wiring_faults [count_wiring_faults] }
puts $wiring_text
set wiring_lines [lsearch -all -inline -regexp [split $wiring_text "\n"] {^(Loop|Open|Dead|Joint|Ring)}]
with_output_to_variable route_check { report_route_violations $eco_out/final/drc.rpt }
puts $route_check
if {![regexp {Number of violations = (\d+)} $route_check - route_violations]} { set route_violations "not reported" }
set antenna_violations [check_antennas -report_file $eco_out/final/antenna.rpt]

# Final views
set final $eco_out/final/$top
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [list $bondpad $pad_corner {*}$pad_fillers {*}$filler_masters] $final.v
file copy -force $::env(ECO_START_DIE) $eco_out/final/die_um

# Wires against the start: rerouted nets and the layers whose shapes changed
set start [dict create]
set stream [open $work/start_shapes.txt]
while {[gets $stream line] >= 0} { dict set start [lindex $line 0] [lindex $line 1] }
close $stream
set rerouted {}
set masks [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set now [net_shapes $net]
    set before [expr {[dict exists $start $name] ? [dict get $start $name] : {}}]
    if {$now eq $before} continue
    set old [shapes_by_layer $before]
    set new [shapes_by_layer $now]
    set layers {}
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set a [expr {[dict exists $old $layer] ? [lsort [dict get $old $layer]] : {}}]
        set b [expr {[dict exists $new $layer] ? [lsort [dict get $new $layer]] : {}}]
        if {$a ne $b} { lappend layers $layer; dict incr masks $layer }
    }
    lappend rerouted [list $name [format %.1f [microns [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]]] $layers]
}

# Cells against the start, fillers included
set start_cells [dict create]
set stream [open $work/start_cells.txt]
while {[gets $stream line] >= 0} { dict set start_cells [lindex $line 0] [lindex $line 1] }
close $stream
set final_cells [cell_states]
set cell_changes [dict create added {} removed {} resized {} moved {}]
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} { dict lappend cell_changes added "$name [lindex $state 0]"; continue }
    set old [dict get $start_cells $name]
    if {[lindex $old 0] ne [lindex $state 0]} { dict lappend cell_changes resized "$name [lindex $old 0] -> [lindex $state 0]" }
    if {[lrange $old 1 3] ne [lrange $state 1 3]} { dict lappend cell_changes moved $name }
}
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} { dict lappend cell_changes removed "$name [lindex $state 0]" }
}

# Report of the change
set changed {}
set stream [open $work/changed_nets.txt]
while {[gets $stream line] >= 0} { lappend changed $line }
close $stream
set edits {}
set stream [open $work/edits.txt]
while {[gets $stream line] >= 0} { lappend edits $line }
close $stream
set layer_order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set mask_list [lmap layer $layer_order { expr {[dict exists $masks $layer] ? $layer : [continue]} }]
set out [open $eco_out/final/$eco_name.rpt w]
puts $out "edits [llength $edits]"
foreach line $edits { puts $out "  $line" }
puts $out "spares used"
foreach line $edits {
    lassign [split $line] kind first second third
    if {$kind in {use drive}} { lappend used $first }
    if {$kind eq "tie"} { lappend used $third }
}
foreach name [lsort -unique $used] {
    set inst [eco_inst $name]
    regexp {^spare_(x\d+_y\d+)_} $name - group
    set pins [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        format "%s=%s" [[$iterm getMTerm] getName] [$net getName]
    }]
    puts $out "  $name [[$inst getMaster] getName] group $group [join $pins { }]"
}
foreach kind {added removed resized moved} {
    puts $out "cells $kind [llength [dict get $cell_changes $kind]]"
    foreach line [dict get $cell_changes $kind] { puts $out "  $line" }
}
puts $out "changed nets [llength $changed]"
foreach name $changed { puts $out "  $name" }
puts $out "nets rerouted [llength $rerouted]"
foreach entry $rerouted { puts $out [format "  %s %s um on %s" [lindex $entry 0] [lindex $entry 1] [join [lindex $entry 2] { }]] }
puts $out "layers changed [llength $mask_list]: [join $mask_list { }]"
dict for {layer count} $masks { puts $out "  $layer: $count nets" }
puts $out "wiring faults $wiring_faults"
foreach line $wiring_lines { puts $out "  $line" }
puts $out "route violations $route_violations"
puts $out "antenna violations $antenna_violations"
close $out
