# Macro placement: the SRAMs by instance name, from the core edges
source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x}]
set core_height [expr {[microns [$core yMax]] - $core_y}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Positions in core coordinates, snapped inwards to sites and rows
proc snap {value step toward} {
    set steps [expr {$value / $step}]
    set steps [expr {$toward eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$steps * $step}
}

foreach {name pattern x_rule y_rule orientation halo} $macros {
    set found [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set inst
    }]
    if {[llength $found] != 1} { error "macros: $name ($pattern) matches [llength $found] instances" }
    set inst [lindex $found 0]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]

    lassign $x_rule kind first second
    switch $kind {
        west     { set x [snap $first $site_width up] }
        east     { set x [snap [expr {$core_width - $width - $first}] $site_width down] }
        west_of  { set x [snap [expr {$place($first,x) - $second - $width}] $site_width down] }
        over_gap {
            set gap [expr {($place($first,x) + $place($first,width) + $place($second,x)) / 2.0}]
            set x [snap [expr {$gap - $width / 2.0}] $site_width down]
        }
        default  { error "macros: unknown x rule $x_rule" }
    }
    lassign $y_rule kind first second
    switch $kind {
        south { set y [snap $first $row_height up] }
        north { set y [snap [expr {$core_height - $height - $first}] $row_height down] }
        share { set y [snap [expr {$first * $core_height}] $row_height up] }
        below { set y [snap [expr {$place($first,y) - $second - $height}] $row_height down] }
        above { set y [snap [expr {$place($first,y) + $place($first,height) + $second}] $row_height up] }
        default { error "macros: unknown y rule $y_rule" }
    }
    array set place [list $name,x $x $name,y $y $name,width $width $name,height $height $name,inst $inst $name,halo $halo]

    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-10s %-40s at %8.2f %8.2f (core) %s" $name [$inst getName] $x $y $orientation]

    # Halo as a hard placement blockage, inside the core
    lassign $halo west south east north
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [dbu $west], [$core xMin])}]
    set y0 [expr {max([$box yMin] - [dbu $south], [$core yMin])}]
    set x1 [expr {min([$box xMax] + [dbu $east], [$core xMax])}]
    set y1 [expr {min([$box yMax] + [dbu $north], [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Channels kept for the repair of their macros' pins
# Global placement leaves soft blockages free, and only buffers from repair go in.
foreach {upper lower} $soft_channels {
    set top [$place($upper,inst) getBBox]
    set bottom [$place($lower,inst) getBBox]
    set x0 [expr {max([$top xMin], [$bottom xMin])}]
    set x1 [expr {min([$top xMax], [$bottom xMax])}]
    set y0 [expr {[$bottom yMax] + [dbu [lindex $place($lower,halo) 3]]}]
    set y1 [expr {[$top yMin] - [dbu [lindex $place($upper,halo) 1]]}]
    if {$x1 <= $x0 || $y1 <= $y0} { error "macros: no channel between $upper and $lower" }
    set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $channel setSoft
    puts [format "macros: soft blockage between %s and %s, %.1f um tall" $upper $lower [microns [expr {$y1 - $y0}]]]
}

# Rows end 10 um from the macros, and the halos' blockages keep cells further off
cut_rows -halo_width_x $macro_halo_pin_channel -halo_width_y $macro_halo_pin_channel -row_min_width 80

# Macros inside the core and clear of each other
set placed [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
save_stage macros
