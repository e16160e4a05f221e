# Spare cell groups over the routed chip, and a close view of one group with its tie net
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_def $::env(DEF)

# Spares, and the extent of the group shown close
set block [ord::get_db_block]
set group $::env(GROUP)
set names {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend names $name
    if {[string match spare_${group}_* $name]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {[llength $xs] == 0} { error "no spare group $group in $::env(DEF)" }
set dbu [$block getDbUnitsPerMicron]
set margin 15
set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + $margin}]]
puts "spare picture: [llength $names] spare cells, group $group in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

proc draw {} {
    global names area group
    set out $::env(OUT)
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $names { select -type Inst -name $name -highlight 4 }
    save_image -width 900 $out/eco3_spares.png
    gui::clear_highlights -1
    foreach name $names { if {[string match spare_${group}_* $name]} { select -type Inst -name $name -highlight 4 } }
    select -type Net -name spare_${group}_tie0 -highlight 2
    save_image -area $area -width 900 $out/eco3_group.png
}
gui::show draw false
