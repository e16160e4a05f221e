# Floorplan: outline from the netlist, pad ring, rows and tracks
source [file join [file dirname [info script]] common.tcl]

set netlist $::env(NETLIST)
set channel [open $netlist]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+_bm_bist} [read $channel]]]
close $channel

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/$bondpad.lef
foreach name $macros { read_lef $sram_views/lef/$name.lef }
read_libraries $macros
read_verilog $netlist
link_design $top
read_constraints

# Area of the scan-inserted netlist
set block [ord::get_db_block]
set scan_master [dict create {*}$scan_flops]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        if {[dict exists $scan_master [$master getName]]} {
            set twin [[ord::get_db] findMaster [dict get $scan_master [$master getName]]]
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}

# Square core at the starting utilization, on whole rows and sites
set core [expr {sqrt(($cell_area + $macro_area) / ($utilization / 100.0))}]
set core [expr {max($core, $core_minimum)}]
set core [expr {ceil($core / $core_grid) * $core_grid}]
set margin [expr {ceil(($sealring_offset + $bondpad_size + $pad_depth + $core_ring_space) / $core_grid) * $core_grid}]
set die [expr {$core + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f um, die %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core $die [expr {100.0 * ($cell_area + $macro_area) / ($core * $core)}]]
initialize_floorplan -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $core}] [expr {$margin + $core}]] -site $site

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supplies
# Pads join their ring by abutment, so the ring takes these names only if they are connected first.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
# Pad rows get sites 1 um wide, so pads can be spread evenly along each side.
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
    -offset [expr {$sealring_offset + $bondpad_size}]

set supply_pool {}
foreach {kind master} $supply_pad_masters {
    dict set supply_pool $kind [lsort [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
}
proc signal_pad {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} { error "floorplan: no port $port" }
    foreach iterm [[$term getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { return [[$iterm getInst] getName] }
    }
    error "floorplan: port $port reaches no pad"
}
set pads {}
foreach {side row} {west IO_WEST south IO_SOUTH north IO_NORTH east IO_EAST} {
    set names {}
    foreach entry [set pads_$side] {
        if {[dict exists $supply_pool $entry]} {
            # Supply pads are alike, so one whose name carries the side's letter is taken first
            set pool [dict get $supply_pool $entry]
            if {![llength $pool]} { error "floorplan: no $entry pad left for the $side side" }
            set index [lsearch -glob $pool "*_[string index $side 0]_*"]
            if {$index < 0} { set index 0 }
            lappend names [lindex $pool $index]
            dict set supply_pool $entry [lreplace $pool $index $index]
        } else {
            lappend names [signal_pad $entry]
        }
    }
    place_pads -row $row {*}$names
    lappend pads {*}$names
}
dict for {kind pool} $supply_pool {
    if {[llength $pool]} { error "floorplan: [llength $pool] $kind pads have no slot" }
}
place_corners $pad_corner
foreach row {IO_WEST IO_SOUTH IO_NORTH IO_EAST} { place_io_fill -row $row {*}$pad_fillers }
connect_by_abutment
place_bondpad -bond $bondpad $pads -offset [list 5.0 -$bondpad_size]
remove_io_rows
global_connect


set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage floorplan
