# Release 1.3 ECO on release 1.2's final database: spare cell groups in whitespace, tied, routed, filled
# SPARE_PLAN=1 stops after the grid, with the plan's counts in spare_plan.rpt and nothing edited.
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../flow/corners.tcl
source $eco_dir/spare_settings.tcl
source $eco_dir/edit_procs.tcl
source $eco_dir/spare_procs.tcl
set eco3 $::env(ECO3)
set start $::env(ECO3_START)
set plan_only [expr {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN)}]
set rules $platform/IHP_rcx_patterns.rules
file mkdir $eco3/final

# Release 1.2 as it stands
set ::clock_tree_built 1
read_db $start
read_corner_libraries [design_macros]
read_flow_constraints
source $platform/setRC.tcl
use_extraction_rules $rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [eco_block]
set first_row [lindex [$block getRows] 0]
set ::row_height_um [microns [[$first_row getSite] getHeight]]
set ::site_width_um [microns [[$first_row getSite] getWidth]]

# Grid points and group places
set zones [spare_zones]
set runs [whitespace_runs $zones]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pitch_x [expr {double($core_x1 - $core_x0) / $spare_grid}]
set pitch_y [expr {double($core_y1 - $core_y0) / $spare_grid}]
set groups {}
set dropped {}
set moved {}
for {set j 0} {$j < $spare_grid} {incr j} {
    for {set i 0} {$i < $spare_grid} {incr i} {
        set x [expr {round($core_x0 + ($i + 0.5) * $pitch_x)}]
        set y [expr {round($core_y0 + ($j + 0.5) * $pitch_y)}]
        set tag [format x%02d_y%02d $i $j]
        set zone [zone_of $zones $x $y]
        set cells [group_cells $tag]
        set found [find_group_place $cells $x $y $zones $runs]
        if {$found eq {}} {
            set why [expr {$zone ne "" ? "in the $zone, no room within $spare_move_max um outside it" : "no room within $spare_move_max um"}]
            lappend dropped [list $tag [microns $x] [microns $y] $why]
            continue
        }
        lassign $found gx gy distance places
        if {$distance > 0} {
            set why [expr {$zone ne "" ? "in the $zone" : "no room at the point"}]
            lappend moved [list $tag [microns $x] [microns $y] [microns $gx] [microns $gy] [microns $distance] $why]
        }
        set runs [take_runs $runs $places]
        lappend groups [list $tag $gx $gy $places]
    }
}

proc write_plan {file groups dropped moved} {
    set out [open $file w]
    puts $out "grid points [expr {$::spare_grid * $::spare_grid}]"
    puts $out "groups [llength $groups]"
    puts $out "cells [expr {[llength $groups] * [llength [group_cells x]]}]"
    set area 0.0
    foreach {kind master count} $::spare_mix {
        set m [[ord::get_db] findMaster $master]
        set area [expr {$area + $count * [microns [$m getWidth]] * [microns [$m getHeight]]}]
    }
    puts $out [format "group area %.2f um2, all groups %.0f um2" $area [expr {$area * [llength $groups]}]]
    puts $out "points moved [llength $moved]"
    foreach entry $moved { puts $out [format "  %s (%.2f, %.2f) -> (%.2f, %.2f), %.1f um: %s" {*}$entry] }
    puts $out "points dropped [llength $dropped]"
    foreach entry $dropped { puts $out [format "  %s (%.2f, %.2f): %s" {*}$entry] }
    puts $out "group extents"
    foreach group $groups {
        lassign $group tag gx gy places
        set xs {}; set ys {}
        foreach place $places {
            lassign $place name master x y
            lappend xs $x [expr {$x + [[[ord::get_db] findMaster $master] getWidth]}]
            lappend ys $y
        }
        puts $out [format "  %s at (%.2f, %.2f): %.2f um wide, %d rows" $tag [microns $gx] [microns $gy] \
            [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] [llength [lsort -unique $ys]]]
    }
    close $out
}
write_plan $eco3/final/spare_plan.rpt $groups $dropped $moved
if {$plan_only} {
    puts "SPARE PLAN [llength $groups] groups, [llength $moved] moved, [llength $dropped] dropped"
    exit 0
}

# Snapshots for the report
extract_for_timing $rules
report_corners $eco3/final/before.rpt
set wire_before [total_wire_length]
set lengths_before [wire_lengths]
set cells_before [snapshot_cells]
set fillers [take_out_fillers]

# Spares and ties, placed where the packing put them, every release cell locked while the placer legalizes
# FIRM is the database's name for DEF's FIXED.
global_route -start_incremental
set tie_nets {}
foreach group $groups {
    lassign $group tag gx gy places
    foreach place $places {
        lassign $place name master x y orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    # Every spare input low from the group's own tie cell; outputs open
    set net [odb::dbNet_create $block spare_${tag}_tie0]
    $net setSigType SIGNAL
    [[eco_inst spare_${tag}_tielo] findITerm L_LO] connect $net
    foreach place $places {
        set inst [eco_inst [lindex $place 0]]
        foreach pin [input_pins [$inst getMaster]] { [eco_iterm $inst $pin] connect $net }
    }
    lappend tie_nets $net
}
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set legalized {}
foreach group $groups {
    foreach place [lindex $group 3] {
        lassign $place name master x y
        set inst [eco_inst $name]
        if {[$inst getLocation] ne [list $x $y]} { lappend legalized "$name ($x $y) -> ([$inst getLocation])" }
        $inst setPlacementStatus FIRM
    }
}

# Tie nets on the lowest signal layers, inside their groups
foreach net $tie_nets { route_net_on_layers [get_nets [$net getName]] $spare_tie_layers }
global_route -end_incremental -allow_congestion
detailed_route_bounded 1800 -verbose 1

# Antennas of the new and rerouted nets
set antenna_repair 0
if {[check_antennas]} {
    set antenna_repair 1
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route_bounded 900 -verbose 1
}
set antenna_violations [check_antennas -report_file $eco3/final/antenna.rpt]
with_output_to_variable route_check { report_route_violations $eco3/final/drc.rpt }
puts $route_check
if {![regexp {Number of violations = (\d+)} $route_check - route_violations]} { set route_violations "not reported" }

# Fillers: release 1.2's back where no spare stands, new ones in the gaps
set fillers_removed [put_back_fillers $fillers $cells_before]
filler_placement -prefix eco3_FILLER_ $filler_masters
global_connect
check_placement -verbose -report_file_name $eco3/final/check_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $eco3/final/grid_$net.rpt
}

# Final views
set final $eco3/final/$top
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [list $bondpad $pad_corner {*}$pad_fillers {*}$filler_masters] $final.v
set die [$block getDieArea]
set out [open $eco3/final/die_um w]
puts $out [format %.3f [microns [expr {[$die xMax] - [$die xMin]}]]]
close $out

# Report of the change
set cells_after [snapshot_cells]
set added {}
set removed {}
set resized {}
set moved_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} { lappend added "$name [lindex $state 0]"; continue }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} { lappend resized "$name [lindex $old 0] -> [lindex $state 0]" }
    if {[lrange $old 1 2] ne [lrange $state 1 2]} { lappend moved_cells $name }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $state 0]" }
}
set lengths_after [wire_lengths]
set rerouted {}
set new_nets {}
dict for {name length} $lengths_after {
    if {![dict exists $lengths_before $name]} {
        lappend new_nets [format "%s %.1f um" $name [microns $length]]
        continue
    }
    set old [dict get $lengths_before $name]
    if {$old != $length} { lappend rerouted [format "%s %.1f -> %.1f um" $name [microns [expr {max($old, 0)}]] [microns $length]] }
}
set fillers_added [lmap inst [$block getInsts] {
    if {![string match eco3_FILLER_* [$inst getName]]} continue
    list [$inst getName] [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] { format %.2f [microns $v] }]
}]
set wire_after [total_wire_length]

# Nearest nets with a free load, for a later ECO that uses a spare flop or buffer
set free_nets [free_load_nets $scan_flops]
set kinds [lsort -unique [lmap entry $free_nets { lindex $entry 0 }]]

set out [open $eco3/final/eco3.rpt w]
puts $out "groups [llength $groups]"
foreach group $groups {
    lassign $group tag gx gy places
    puts $out [format "  group %s at (%.2f, %.2f)" $tag [microns $gx] [microns $gy]]
    foreach place $places {
        set inst [eco_inst [lindex $place 0]]
        lassign [$inst getLocation] x y
        puts $out [format "    %s %s (%.2f, %.2f) %s %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set nearest [nearest_nets $gx $gy $free_nets]
    foreach kind $kinds {
        if {[dict exists $nearest $kind]} {
            lassign [dict get $nearest $kind] name distance
            puts $out [format "    nearest %s: %s, %.1f um" $kind $name [microns $distance]]
        } else {
            puts $out "    nearest $kind: none with a free load"
        }
    }
}
puts $out "points moved [llength $moved]"
foreach entry $moved { puts $out [format "  %s (%.2f, %.2f) -> (%.2f, %.2f), %.1f um: %s" {*}$entry] }
puts $out "points dropped [llength $dropped]"
foreach entry $dropped { puts $out [format "  %s (%.2f, %.2f): %s" {*}$entry] }
puts $out "cells added [llength $added]"
foreach line [lsort $added] { puts $out "  $line" }
puts $out "cells removed [llength $removed]"
foreach line [lsort $removed] { puts $out "  $line" }
puts $out "cells resized [llength $resized]"
foreach line [lsort $resized] { puts $out "  $line" }
puts $out "cells moved [llength $moved_cells]"
foreach line [lsort $moved_cells] { puts $out "  $line" }
puts $out "spares moved by legalization [llength $legalized]"
foreach line $legalized { puts $out "  $line" }
puts $out "nets added [llength $new_nets]"
foreach line [lsort $new_nets] { puts $out "  $line" }
puts $out "nets rerouted [llength $rerouted]"
foreach line [lsort $rerouted] { puts $out "  $line" }
puts $out "fillers removed [llength $fillers_removed]"
foreach line [lsort $fillers_removed] { puts $out "  $line" }
puts $out "fillers added [llength $fillers_added]"
foreach line [lsort $fillers_added] { puts $out "  $line" }
puts $out [format "wire length before %.1f um, after %.1f um" $wire_before $wire_after]
puts $out "router violations $route_violations"
puts $out "antenna repair $antenna_repair, antenna violations $antenna_violations"
close $out

# Timing on extracted wires, as the release reported it
extract_for_timing $rules
report_corners $eco3/final/after.rpt
set out [open $eco3/final/eco3.rpt a]
foreach {when file} {before before.rpt after after.rpt} {
    set channel [open $eco3/final/$file]
    foreach line [lrange [split [read $channel] "\n"] 0 3] { puts $out "$when  $line" }
    close $channel
}
close $out
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20 -digits 3 > $eco3/final/limits.rpt
