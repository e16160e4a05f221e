# Spare cell groups: grid points, whitespace, packing, ties and the report's nearest nets

# Boxes in database units: {x0 y0 x1 y1}
proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_holds {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Core outline from the rows
proc core_box {} {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach row [[eco_block] getRows] {
        set box [$row getBBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]
}

# Macro instance of each label of the floorplan settings
proc macro_boxes {} {
    set boxes [dict create]
    foreach {label pattern x_rule y_rule orient halo} $::macros {
        foreach inst [[eco_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                dict set boxes $label [inst_box $inst]
            }
        }
        if {![dict exists $boxes $label]} { error "spares: no macro for $label" }
    }
    return $boxes
}

# Zones that hold no group: macros with their halos (the hard blockages), the macro-pin channels and the soft channel
# A channel lies between its first macro and the others, over the x range that their halo boxes share.
proc spare_zones {} {
    set zones {}
    set macro_box [macro_boxes]
    foreach label [dict keys $macro_box] { lappend zones [list "macro $label" [dict get $macro_box $label]] }
    foreach blockage [[eco_block] getBlockages] {
        set box [$blockage getBBox]
        set kind [expr {[$blockage isSoft] ? "soft channel" : "macro halo"}]
        lappend zones [list $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set core [core_box]
    foreach {name labels} $::spare_channels {
        set first [dict get $macro_box [lindex $labels 0]]
        set halo [dbu $::macro_halo]
        set others [lmap label [lrange $labels 1 end] { dict get $macro_box $label }]
        set ox0 [tcl::mathfunc::min {*}[lmap b $others { lindex $b 0 }]]
        set ox1 [tcl::mathfunc::max {*}[lmap b $others { lindex $b 2 }]]
        set x0 [expr {max([lindex $core 0], max([lindex $first 0], $ox0) - $halo)}]
        set x1 [expr {min([lindex $core 2], min([lindex $first 2], $ox1) + $halo)}]
        set oy0 [lindex [lindex $others 0] 1]
        set oy1 [lindex [lindex $others 0] 3]
        if {$oy1 <= [lindex $first 1]} {
            set y0 $oy1; set y1 [lindex $first 1]
        } else {
            set y0 [lindex $first 3]; set y1 $oy0
        }
        lappend zones [list "$name channel" [list $x0 $y0 $x1 $y1]]
    }
    return $zones
}

proc zone_of {zones x y} {
    foreach zone $zones {
        if {[box_holds [lindex $zone 1] $x $y]} { return [lindex $zone 0] }
    }
    return ""
}

# Whitespace: runs of filler cells in each row, clipped out of the zones, as {y x0 x1 orient}
proc whitespace_runs {zones} {
    set row_orient [dict create]
    foreach row [[eco_block] getRows] {
        dict set row_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set pieces [dict create]
    foreach inst [[eco_block] getInsts] {
        if {![is_filler $inst]} continue
        lassign [inst_box $inst] x0 y0 x1 y1
        dict lappend pieces $y0 [list $x0 $x1]
    }
    set runs {}
    dict for {y list} $pieces {
        set merged {}
        foreach piece [lsort -integer -index 0 $list] {
            lassign $piece x0 x1
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        set height [dbu $::row_height_um]
        foreach run $merged {
            set parts [list $run]
            foreach zone $zones {
                lassign [lindex $zone 1] zx0 zy0 zx1 zy1
                if {!($y < $zy1 && $y + $height > $zy0)} continue
                set cut {}
                foreach part $parts {
                    lassign $part px0 px1
                    if {$px1 <= $zx0 || $px0 >= $zx1} { lappend cut $part; continue }
                    if {$px0 < $zx0} { lappend cut [list $px0 $zx0] }
                    if {$px1 > $zx1} { lappend cut [list $zx1 $px1] }
                }
                set parts $cut
            }
            foreach part $parts { lappend runs [list $y {*}$part [dict get $row_orient $y]] }
        }
    }
    return $runs
}

# Cells of one group, widest first: {name master}
proc group_cells {tag} {
    set cells {}
    foreach {kind master count} $::spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set name [expr {$count > 1 ? "spare_${tag}_${kind}_$n" : "spare_${tag}_$kind"}]
            lappend cells [list $name $master [[[ord::get_db] findMaster $master] getWidth]]
        }
    }
    lsort -integer -decreasing -index 2 $cells
}

# Packs a group around a point into the free runs of its window. A row away costs as much as the row pitch
# times the weight, so that a group keeps to one or two rows. Returns {places runs}, or {} where it doesn't fit.
proc pack_group {cells x y runs} {
    set site [dbu $::site_width_um]
    set half_x [dbu $::spare_window_x]
    set half_y [dbu $::spare_window_y]
    set height [dbu $::row_height_um]
    set places {}
    foreach cell $cells {
        lassign $cell name master width
        set best {}
        set best_cost {}
        set index 0
        foreach run $runs {
            lassign $run ry rx0 rx1 orient
            set centre_y [expr {$ry + $height / 2}]
            if {abs($centre_y - $y) <= $half_y && $rx1 - $rx0 >= $width && $rx1 > $x - $half_x && $rx0 < $x + $half_x} {
                set want [expr {$x - $width / 2}]
                set at [expr {$rx0 + round(double($want - $rx0) / $site) * $site}]
                set at [expr {min(max($at, $rx0), $rx1 - $width)}]
                if {$at >= $x - $half_x && $at + $width <= $x + $half_x} {
                    set cost [expr {abs($at + $width / 2 - $x) + $::spare_row_weight * abs($centre_y - $y)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $at]
                    }
                }
            }
            incr index
        }
        if {$best eq ""} { return {} }
        lassign $best index at
        lassign [lindex $runs $index] ry rx0 rx1 orient
        lappend places [list $name $master $at $ry $orient]
        set split {}
        if {$at > $rx0} { lappend split [list $ry $rx0 $at $orient] }
        if {$at + $width < $rx1} { lappend split [list $ry [expr {$at + $width}] $rx1 $orient] }
        set runs [lreplace $runs $index $index {*}$split]
    }
    list $places $runs
}

# Runs near a point, so that each packing reads a short list
proc runs_near {runs x y reach} {
    lmap run $runs {
        lassign $run ry rx0 rx1
        if {abs($ry - $y) > $reach || $rx1 < $x - $reach || $rx0 > $x + $reach} continue
        set run
    }
}

# Grid point to group place: kept where the group fits at the point, moved to the nearest place within reach
# that lies in no zone and fits, else dropped. Candidates stand on a square lattice of the given step.
proc find_group_place {cells x y zones runs} {
    set reach [dbu $::spare_move_max]
    set step [dbu $::spare_move_step]
    set window [expr {$reach + [dbu $::spare_window_x] + [dbu $::spare_window_y]}]
    set local [runs_near $runs $x $y $window]
    set candidates {}
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
        for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > $reach} continue
            lappend candidates [list $distance [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance cx cy
        if {[zone_of $zones $cx $cy] ne ""} continue
        set packed [pack_group $cells $cx $cy $local]
        if {$packed ne {}} { return [list $cx $cy $distance [lindex $packed 0]] }
    }
    return {}
}

# Removes the places of a packed group from the whitespace list
proc take_runs {runs places} {
    foreach place $places {
        lassign $place name master at ry
        set width [[[ord::get_db] findMaster $master] getWidth]
        set index 0
        foreach run $runs {
            lassign $run y x0 x1 orient
            if {$y == $ry && $at >= $x0 && $at + $width <= $x1} {
                set split {}
                if {$at > $x0} { lappend split [list $y $x0 $at $orient] }
                if {$at + $width < $x1} { lappend split [list $y [expr {$at + $width}] $x1 $orient] }
                set runs [lreplace $runs $index $index {*}$split]
                break
            }
            incr index
        }
    }
    return $runs
}

# Input pins of a master, supplies left out
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Pin and its instance's centre, for distances
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    incr loads [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]]
    return $loads
}

# Clock domain of a leaf net, traced back through buffers, inverters, clock gates and the test-mode muxes'
# functional input to the input pad of a clock port
proc clock_domain {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadIn"} {
            set iterm [$inst findITerm pad]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                foreach bterm [[$iterm getNet] getBTerms] { return [$bterm getName] }
            }
            return ""
        }
        set next ""
        foreach pin {A CLK A0} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq "" || $next eq $net} { return "" }
        set net $next
    }
    return ""
}

# Nets with room for one more load: clock leaves by domain, reset nets and scan_en nets, as {kind net pins}
proc free_load_nets {flop_masters} {
    set found {}
    foreach net [[eco_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[string match spare_* [$net getName]]} continue
        set kinds {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ni $flop_masters} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} { dict set kinds clock 1 }
            if {$pin eq "RESET_B"} { dict set kinds reset 1 }
            if {$pin eq "SCE"} { dict set kinds scan_en 1 }
        }
        if {![dict size $kinds]} continue
        if {[net_loads $net] >= $::fanout_limit} continue
        set pins [lmap iterm [$net getITerms] { iterm_xy $iterm }]
        foreach kind [dict keys $kinds] {
            if {$kind eq "clock"} {
                set domain [clock_domain $net]
                if {$domain eq ""} continue
                set kind "clock $domain"
            }
            lappend found [list $kind [$net getName] $pins]
        }
    }
    return $found
}

# Nearest net of each kind to a point, by the Manhattan distance to its nearest pin
proc nearest_nets {x y nets} {
    set best [dict create]
    foreach entry $nets {
        lassign $entry kind name pins
        foreach pin $pins {
            lassign $pin px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {![dict exists $best $kind] || $distance < [lindex [dict get $best $kind] 1]} {
                dict set best $kind [list $name $distance]
            }
        }
    }
    return $best
}
