# ECO on the routed database: hold, setup and limits on extracted wires, then an incremental route
source [file join [file dirname [info script]] corners.tcl]
open_corner_stage route
file mkdir $build/eco
set_max_fanout 8 [current_design]
set rules $platform/IHP_rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_corners $build/eco/before.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $build/eco/before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $build/eco/before.rpt

# Repair of limits and hold on the extracted wires
# The router's own repair loop stops with an internal error on this database, so the round is written out:
# repairs inside an incremental global route, then a detailed route that goes on from the wires left.
# Long nets from weak drivers (a register in the northwest driving 525 fF to the loop processor in the
# northeast) broke the capacitance limit only once extracted, so repair keeps 10% in hand. Cutting every wire
# over 800 um as well added 2,662 buffers, and the route then did not close (479 violations).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# No setup repair here: on the congested middle band 1,131 setup buffers left the incremental route with 327
# violations, and sizing alone (2,082 cells) with 175. Setup is left to placement.
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -droute_time_limit 2400 -verbose 1

# Antennas of the rerouted nets
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -droute_time_limit 900 -verbose 1
}
check_antennas -report_file $build/eco/antenna.rpt
detailed_route -check_only -output_drc $build/eco/drc.rpt
save_stage eco

extract_parasitics -for_timing -ext_model_file $rules
report_corners $build/eco/after.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $build/eco/after.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $build/eco/after.rpt
