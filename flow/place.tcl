# Placement: a first spread, the scan stitch, timing-driven placement, repair and legalization
source [file join [file dirname [info script]] common.tcl]
set scan_procs_only 1
source [file join [file dirname [info script]] scan.tcl]
open_stage pdn
file mkdir $build/place

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow frees scan_en, so that repair builds its buffer tree, and leaves its hold untimed as sign-off does.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# First placement, then the timing-driven one
# Synthesis buffers were chosen without places, so repair builds them anew.
remove_buffers
global_placement -density $place_density
global_placement -timing_driven -skip_initial_place -density $place_density

# Scan stitch on the final places
# Stitched after the first placement, the chains' neighbours drifted apart in the timing-driven one, and scan
# hops of up to 1.2 mm loaded functional outputs (693 fF on a lane register, -0.52 ns at sign-off).
stitch_scan_chains $build/place/scan_chains.rpt
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $build/place/check_placement.rpt

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place/grid_$net.rpt
}

# Constraints that match or miss
with_output_to_variable setup_report { check_setup -verbose }
set setup_file [open $build/place/check_setup.rpt w]
puts $setup_file $setup_report
close $setup_file
if {[regexp {\S} $setup_report]} {
    puts $setup_report
    error "place: check_setup reports unconstrained or unclocked paths"
}

# Slow-corner setup with the SDC's derates and uncertainty
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $build/place/timing.rpt
set out [open $report w]
puts $out "worst negative slack [format %.3f [sta::worst_slack -max]] ns"
puts $out "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $out
foreach {unit pattern} {
    lanes        u_core.g_lane*
    loop         u_core.u_loop.*
    scheduler    u_core.u_hop_sched.*
    accumulation u_core.u_accum_mgr.*
    sample       u_core.u_sample_if.*
    spi          u_core.u_spi.*
    registers    u_core.u_regs.*
    meas_fifo    u_core.u_meas_fifo.*
    clocks       u_core.u_clk_rst.*
} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} continue
    set out [open $report a]
    puts $out "\n==== $unit"
    close $out
    report_checks -path_delay max -to $cells -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance} -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_tns
report_wns

save_stage place
# Pads keep their bond pads, corners and fillers in the layout only
write_verilog -remove_cells [list $bondpad $pad_corner {*}$pad_fillers] $build/place/placed.v
file rename -force $build/place/place.def $build/place/placed.def
