# Worst setup slack at the slow corner by unit of the capturing register, func mode, on the routed layout
foreach name {DEF SPEF SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { puts "UNIT SLACK FAIL: no $name"; exit 1 }
}

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_bm_bist_slow_1p08V_125C.lib] { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Endpoints by unit
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^u_core\.(u_[a-z_]+|g_lane)} $name -> unit]} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    dict lappend units $unit $name
}
dict for {unit names} $units {
    set worst {}
    foreach name $names {
        set slack [get_property [get_pins $name/D] slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "UNIT %-16s %6d registers, worst setup slack %s ns" $unit [llength $names] $worst]
}
puts "UNIT SLACK DONE"
