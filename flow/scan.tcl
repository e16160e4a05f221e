# Scan: flops swapped for their scan twins after the floorplan, chains stitched by place after a first placement
source [file join [file dirname [info script]] common.tcl]

# The core-side net of a pad, found from its port
proc pad_net {port pin} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} { error "scan: no port $port" }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [[$inst findITerm $pin] getNet] }
    }
    error "scan: port $port reaches no pad"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# A new instance in place of the old one, with the same name and connections
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set twins [dict create {*}$::scan_flops]
    set enable [pad_net scan_en p2c]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name] || [string match sg13g2_sdf* $name]} continue
        set twin [[ord::get_db] findMaster [dict get $twins $name]]
        set old [$inst getName]
        set new [odb::dbInst_create $block $twin ${old}_scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$new findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $new rename $old
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# The root of a register's clock tree, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [list [$cell getName] $inverted]
        }
    }
    error "scan: no clock root found for [$inst getName]"
}

proc serpentine {inst strip} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set strip [dbu 40]
    set core_root [list [[[[pad_net clk p2c] getFirstOutput] getInst] getName] 0]

    # Scan flops by clock tree
    set flops [lmap inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set inst
    }]
    foreach inst $flops {
        set tree($inst) [clock_root $inst]
        set name($inst) [$inst getName]
    }

    # A flop whose output feeds only the data pin of one flop of its tree is kept just ahead of it,
    # so synchronizer stages stay in order and no chain ends on a first stage.
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        set complement [$inst findITerm Q_N]
        if {$net eq "NULL" || ($complement ne "NULL" && [$complement getNet] ne "NULL")} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
        set load [lindex $loads 0]
        set other [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![info exists tree($other)] || $tree($other) ne $tree($inst)} continue
        if {[info exists before($other)] || $other eq $inst} continue
        set after($inst) $other
        set before($other) $inst
    }
    set segments {}
    foreach inst $flops {
        if {[info exists before($inst)]} continue
        set segment [list $inst]
        set seen($inst) 1
        while {[info exists after([lindex $segment end])] && ![info exists seen($after([lindex $segment end]))]} {
            set next $after([lindex $segment end])
            lappend segment $next
            set seen($next) 1
        }
        lappend segments $segment
    }

    # Segments in serpentine order within each tree
    set trees {}
    foreach segment $segments {
        dict lappend trees $tree([lindex $segment 0]) [list {*}[serpentine [lindex $segment 0] $strip] $segment]
    }
    foreach key [dict keys $trees] {
        dict set trees $key [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $key]]] { lindex $entry 2 }]
    }
    if {![dict exists $trees $core_root]} { error "scan: no flop on the core clock tree ($core_root)" }
    set core_segments [dict get $trees $core_root]
    set others {}
    dict for {key segments} [dict remove $trees $core_root] { lappend others [list [llength [concat {*}$segments]] $key] }
    set others [lmap entry [lsort -integer -decreasing -index 0 $others] { lindex $entry 1 }]

    # Balanced chains of core segments, each carrying whole foreign trees in its middle
    set chains $::scan_chains
    set total [llength $flops]
    set target [expr {int(ceil(double($total) / $chains))}]
    for {set chain 0} {$chain < $chains} {incr chain} { set middle($chain) {} ; set count($chain) 0 }
    foreach key $others {
        set smallest 0
        for {set chain 1} {$chain < $chains} {incr chain} { if {$count($chain) < $count($smallest)} { set smallest $chain } }
        foreach segment [dict get $trees $key] { lappend middle($smallest) {*}$segment }
        set count($smallest) [llength $middle($smallest)]
    }
    set core_flops 0
    foreach segment $core_segments { incr core_flops [llength $segment] }
    set index 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set want [expr {$target - [llength $middle($chain)]}]
        if {$chain == $chains - 1} { set want $core_flops }
        set head {}
        set tail {}
        while {$index < [llength $core_segments] && [llength $head] + [llength $tail] < $want} {
            set segment [lindex $core_segments $index]
            if {[llength $head] < $want / 2} { lappend head {*}$segment } else { lappend tail {*}$segment }
            incr index
        }
        incr core_flops -[expr {[llength $head] + [llength $tail]}]
        if {![llength $head] || ![llength $tail]} { error "scan: chain $chain has too few core flops to start and end on" }
        set order($chain) [concat $head $middle($chain) $tail]
    }

    # Stitch, with a lockup latch wherever the chain changes clock tree
    set latch_master [[ord::get_db] findMaster $::lockup_latch]
    set tie_master [[ord::get_db] findMaster $::tie_high]
    set latches 0
    set out [open $report w]
    puts $out [format "%-6s %7s %8s  %-40s %s" chain flops lockups first last]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set scan_in [pad_net "scan_in\[$chain\]" p2c]
        set previous ""
        set net $scan_in
        set lockups 0
        foreach inst $order($chain) {
            if {$previous ne "" && $tree($previous) ne $tree($inst)} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
                set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_${lockups}_tie]
                set high [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_high]
                connect $tie L_HI $high
                connect $latch RESET_B $high
                connect $latch D $net
                connect $latch GATE_N [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
                connect $latch Q $net
                lassign [$inst getLocation] x y
                foreach cell [list $latch $tie] { $cell setLocation $x $y ; $cell setPlacementStatus PLACED }
                incr lockups
                incr latches
            }
            connect $inst SCD $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_q_[$inst getId]]
                connect $inst Q $net
            }
            set previous $inst
        }
        if {$tree([lindex $order($chain) 0]) ne $core_root || $tree([lindex $order($chain) end]) ne $core_root} {
            error "scan: chain $chain does not start and end on the core clock tree"
        }

        # The scan output keeps its test_mode gate, which now reads the chain's last flop
        set gate [[[pad_net "scan_out\[$chain\]" c2p] getFirstOutput] getInst]
        set joined 0
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $scan_in} {
                $iterm disconnect
                $iterm connect $net
                set joined 1
            }
        }
        if {!$joined} { error "scan: the gate [$gate getName] of scan_out\[$chain\] does not read scan_in\[$chain\]" }
        puts $out [format "%-6d %7d %8d  %-40s %s" $chain [llength $order($chain)] $lockups \
            [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
    }
    close $out
    puts "scan: [llength $flops] flops in $chains chains, $latches lockup latches"
}

if {![info exists scan_procs_only]} {
    open_stage macros
    swap_scan_flops
    global_connect
    save_stage scan
}
