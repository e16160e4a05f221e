# Spares in use and the changed nets over the routed chip, in a close view of where they meet
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_def $::env(DEF)

# Spares used and nets changed, from the ECO report
set used {}
set changed {}
set section ""
set stream [open $::env(REPORT)]
while {[gets $stream line] >= 0} {
    if {[regexp {^(spares used|changed nets)} $line - section]} continue
    if {![regexp {^  (\S+)} $line - name]} { set section ""; continue }
    if {$section eq "spares used"} { lappend used $name }
    if {$section eq "changed nets"} { lappend changed $name }
}
close $stream
if {[llength $used] == 0 || [llength $changed] == 0} { error "no spares or nets in $::env(REPORT)" }

# Close view around the spares and the registers they drive
set block [ord::get_db_block]
set xs {}
set ys {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set dbu [$block getDbUnitsPerMicron]
set margin 20
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
puts "change picture: [llength $used] spares, [llength $changed] nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

proc draw {} {
    global used changed area
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $used { select -type Inst -name $name -highlight 4 }
    foreach name $changed { select -type Net -name $name -highlight 2 }
    save_image -area $area -width 1000 $::env(IMAGE)
}
gui::show draw false
