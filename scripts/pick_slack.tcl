# Slow-corner setup slack at the pins and through the nets that the spare picks change, on the routed layout
foreach name {DEF SPEF SDC PINS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { puts "PICK SLACK FAIL: no $name"; exit 1 }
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

# A net's slack is its driver's, the worst of every path through it
set block [ord::get_db_block]
set stream [open $::env(PINS)]
while {[gets $stream line] >= 0} {
    lassign $line kind name pin
    if {$kind eq "pin"} {
        set slack [get_property [get_pins "$name/$pin"] slack_max]
        puts "SLACK pin $name/$pin $slack"
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "PICK SLACK FAIL: no net $name"; exit 1 }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$driver eq ""} { puts "PICK SLACK FAIL: net $name has no driver"; exit 1 }
    puts "SLACK net $name [get_property [get_pins $driver] slack_max]"
}
close $stream
puts "PICK SLACK DONE"
