# ECO on the routed database: setup and hold on extracted wires
source [file join [file dirname [info script]] corners.tcl]
open_corner_stage route
file mkdir $build/eco
set_max_fanout 8 [current_design]
set rules $platform/IHP_rcx_patterns.rules

extract_for_timing $rules
report_corners $build/eco/before.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $build/eco/before.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $build/eco/before.rpt

# Setup and hold on the extracted wires
# The router's own loop routes each round and takes back the cells whose wires leave violations. Its repair of
# limits stops with an internal error on this database, and a round of limits repair of our own (seven nets
# changed) left the crowded route with 213 violations after 10 passes, so limits are left to the route stage.
repair_routed_setup_hold 0.1 0.05 $rules 2400

# Antennas of the rerouted nets
if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route_bounded 900 -verbose 1
}
check_antennas -report_file $build/eco/antenna.rpt
report_route_violations $build/eco/drc.rpt
save_stage eco

extract_for_timing $rules
report_corners $build/eco/after.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $build/eco/after.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $build/eco/after.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 40 -digits 3 > $build/eco/limits.rpt
