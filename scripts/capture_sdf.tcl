# Routed delays at the fast corner for the capture simulation

proc fail {message} {
    puts "CAPTURE SIM FAIL: $message"
    exit 1
}

foreach name {DEF SPEF SDC SDF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name not set" }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}

# Views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_bm_bist_fast_1p32V_m55C.lib] { read_liberty $lib }

read_def $::env(DEF)
read_spef $::env(SPEF)

# Pad drive and board load of the capture mode
# Its case values come off again, so that the delays through both sides of each clock mux are written.
read_sdc $::env(SDC)
unset_case_analysis [get_ports {test_mode rst_n}]
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 $::env(SDF)
if {![file exists $::env(SDF)]} { fail "no SDF written" }
puts "CAPTURE SDF: [file size $::env(SDF)] bytes to $::env(SDF)"
