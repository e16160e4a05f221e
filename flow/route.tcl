# Routing: global route, repair on its wires, antenna repair, detailed route
source [file join [file dirname [info script]] corners.tcl]
open_corner_stage cts
file mkdir $build/route
set_max_fanout 8 [current_design]

# Global route
# Track capacity binds on this core, not router time: the adjustments that speed detailed routing on smaller
# blocks (0.65 on Metal2, 0.5 on Metal3) leave the middle band of the core short of vertical tracks.
# These leave a few thousand tracks of overflow, spread thinly, which detailed routing absorbs.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal2 0.0
global_route -congestion_report_file $build/route/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_corners $build/route/global_route.rpt

# Repair on global routes
# Limits keep 30% in hand and setup 0.2 ns, since sign-off times the slow corner on 1.12 times the extracted
# RC, and nets reroute longer in detailed routing. Each later change to this crowded route costs a long repair.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt -allow_congestion
estimate_parasitics -global_routing
report_corners $build/route/global_route_repaired.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/route/antenna_global.rpt

# Detailed route
detailed_route_bounded 4500 -output_drc $build/route/drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.rpt
report_route_violations $build/route/drc_final.rpt

save_stage route
