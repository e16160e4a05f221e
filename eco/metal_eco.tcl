# Metal-only change on a release's final database: the spare picks wired in, and only the changed nets routed
# The run ends with the changed nets' routes in routed.def. metal_finish.tcl puts them into the edited database.
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/corners.tcl
source $eco_dir/edit_procs.tcl
source $eco_dir/metal_procs.tcl
source $eco_dir/metal_settings.tcl
source $eco_dir/../tools/eco_hooks.tcl
set eco_name $::env(ECO_NAME)
set eco_out $::env(ECO_OUT)
set work $eco_out/work
file mkdir $work

# Start release as it stands
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_corner_libraries [design_macros]
read_flow_constraints
source $platform/setRC.tcl
use_extraction_rules $platform/IHP_rcx_patterns.rules
set block [eco_block]

# Cells and wires before the change, for the cell counts, the rerouted nets and the mask list
set out [open $work/start_cells.txt w]
dict for {name state} [cell_states] { puts $out [list $name $state] }
close $out
set out [open $work/start_shapes.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [list [$net getName] [net_shapes $net]]
}
close $out

# Spare picks, replayed as written
set ::eco_touched [dict create]
proc move_pin {inst pin net} { eco_connect [eco_inst $inst] $pin $net }
set edits {}
set stream [open $::env(ECO_PICKS)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line]
    switch -- [lindex $fields 0] {
        use {
            lassign $fields - spare pin name
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "$eco_name: no net $name" }
            move_pin $spare $pin $net
        }
        drive {
            lassign $fields - spare pin name load load_pin
            if {[$block findNet $name] ne "NULL"} { error "$eco_name: net $name exists" }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            move_pin $spare $pin $net
            move_pin $load $load_pin $net
        }
        tie {
            lassign $fields - inst pin cell name
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType SIGNAL
                move_pin $cell L_HI $net
            }
            move_pin $inst $pin $net
        }
        load {
            lassign $fields - inst pin name
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "$eco_name: no net $name" }
            move_pin $inst $pin $net
        }
        default { error "$eco_name: unknown pick line: $line" }
    }
    lappend edits $line
}
close $stream
set changed [lsort [dict keys $::eco_touched]]
puts "$eco_name: [llength $edits] edits, [llength $changed] changed nets"

# Changed nets lose every wire and route anew, since the router routes a net whose pins change in whole.
# Every changed net keeps to the change's layers, also one that ran above Metal3 before, so that the mask list
# stays Metal1 to Metal3.
set upper {}
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[lsearch -regexp [dict keys [shapes_by_layer [net_shapes $net]]] {^(Metal[45]|Via[34])$}] >= 0} { lappend upper $name }
    odb::dbWire_destroy $wire
}
puts "$eco_name: [llength $upper] changed nets ran above Metal3: $upper"
write_db $work/edited.odb
set out [open $work/changed_nets.txt w]
foreach name $changed { puts $out $name }
close $out
set out [open $work/timing_points.txt w]
foreach name $changed { puts $out [list net $name] }
foreach line $edits {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        drive { puts $out [list pin [lindex $fields 4] [lindex $fields 5]] }
        load { puts $out [list pin [lindex $fields 1] [lindex $fields 2]] }
        tie { if {![string match spare_* [lindex $fields 1]]} { puts $out [list pin [lindex $fields 1] [lindex $fields 2]] } }
    }
}
close $out
set out [open $work/edits.txt w]
foreach line $edits { puts $out $line }
close $out

# Every other routed net held as special wiring
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict exists $::eco_touched [$net getName]]} continue
    hold_net $net
    incr held
}
puts "$eco_name: $held nets held"

# Layers of the changed nets. The session's own range is the release's, since the router routes again every
# net with wire above it.
set_routing_layers -signal $metal_session_layers -clock $metal_session_layers
foreach name $changed {
    route_net_on_layers [get_nets $name] $metal_change_layers
}
global_route -allow_congestion -verbose
detailed_route_bounded $metal_route_seconds -verbose 1
open_wire_rings
with_output_to_variable route_check { report_route_violations $work/route_drc.rpt }
puts $route_check
set antenna_count [check_antennas -report_file $work/antenna.rpt]
puts "$eco_name: antenna violations $antenna_count"

# Held wiring is dropped before the DEF is written, since only the changed nets' routes leave this session
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
write_def $work/routed.def
