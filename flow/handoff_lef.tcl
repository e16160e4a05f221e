# Hand-off LEF abstract of the chip: die outline, bond pad pins, obstructions
source [file join [file dirname [info script]] handoff_common.tcl]
open_final

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# One pin per port and supply net, on the top metal of its bond pads
# The supply ports of the routed DEF lie on the core grid's straps, so every pin is taken from the bond pads instead.
set pin_layer TopMetal2
set pins {}
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bondpad} { continue }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL"} { error "bond pad [$inst getName] is not connected" }
    set box [$inst getBBox]
    set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    dict lappend pins [$net getName] $rect
    lappend pads $rect
}

proc pin_direction {net_name} {
    set bterm [[ord::get_db_block] findBTerm $net_name]
    if {$bterm eq "NULL"} { error "no port for the bond pad net $net_name" }
    return [$bterm getIoType]
}

# Top metal obstruction: the die less the bond pads, in horizontal bands
proc free_rects {width height pads} {
    set edges [list 0.0 $height]
    foreach pad $pads { lappend edges [lindex $pad 1] [lindex $pad 3] }
    set edges [lsort -real -unique $edges]
    set rects {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set bottom [lindex $edges $i]
        set top [lindex $edges [expr {$i + 1}]]
        set covered {}
        foreach pad $pads {
            if {[lindex $pad 1] <= $bottom && [lindex $pad 3] >= $top} { lappend covered [list [lindex $pad 0] [lindex $pad 2]] }
        }
        set x 0.0
        foreach span [lsort -real -index 0 $covered] {
            if {[lindex $span 0] > $x} { lappend rects [list $x $bottom [lindex $span 0] $top] }
            set x [expr {max($x, [lindex $span 1])}]
        }
        if {$x < $width} { lappend rects [list $x $bottom $width $top] }
    }
    return $rects
}

proc rect_line {rect} { format "        RECT %.3f %.3f %.3f %.3f ;" {*}$rect }

set lef [open $handoff/$top.lef w]
puts $lef "# Abstract of the routed chip, written by flow/handoff_lef.tcl from $final.odb"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $top 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $die_width $die_height]

foreach name [lsort -dictionary [dict keys $pins]] {
    puts $lef "  PIN $name"
    if {[dict exists $supply_use $name]} {
        puts $lef "    DIRECTION INOUT ;\n    USE [dict get $supply_use $name] ;"
    } else {
        puts $lef "    DIRECTION [pin_direction $name] ;\n    USE SIGNAL ;"
    }
    foreach rect [dict get $pins $name] {
        puts $lef "    PORT\n      LAYER $pin_layer ;\n[rect_line $rect]\n    END"
    }
    puts $lef "  END $name"
}

# Every routing layer below the top metal is blocked over the whole die
puts $lef "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq $pin_layer} { continue }
    puts $lef "      LAYER [$layer getName] ;\n[rect_line [list 0 0 $die_width $die_height]]"
}
puts $lef "      LAYER $pin_layer ;"
foreach rect [free_rects $die_width $die_height $pads] { puts $lef [rect_line $rect] }
puts $lef "  END\nEND $top\n\nEND LIBRARY"
close $lef

puts "lef: [dict size $pins] pins on [llength $pads] bond pads, die $die_width x $die_height um"
