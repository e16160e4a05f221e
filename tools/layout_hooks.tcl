# Layout tool hooks, sourced by flow/common.tcl
# Each wraps a command or option of the layout tool that OpenROAD lacks, with OpenROAD's nearest equivalent.

# Estimates from the kit's extraction rules
# OpenROAD: none, estimate_parasitics takes the layer values of the platform's setRC.tcl alone.
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extracted parasitics for the timer
# OpenROAD: extract_parasitics -ext_model_file, whose result the timer reads directly.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Layer range of one net
# OpenROAD: none for a single net, set_routing_layers -clock applies to every clock net.
proc route_net_on_layers {net layers} {
    set_net_routing -layers $layers $net
}

# Clock tree with skew and slew aims
# OpenROAD: clock_tree_synthesis has neither bound. Without the skew bound this tree builder
# trades skew for setup slack.
proc build_clock_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# Detailed route with a time bound
# OpenROAD: no time bound, -droute_end_iter limits the passes instead.
proc detailed_route_bounded {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# Violation report of the routed wires
# OpenROAD: drt::check_drc on the routed database.
proc report_route_violations {file} {
    detailed_route -check_only -output_drc $file
}

# Setup and hold repair on the routed layout
# The tool's own loop extracts, repairs, routes each round again and takes back the cells whose wires leave
# violations. OpenROAD: the round written out (extract_parasitics, global_route -start_incremental,
# repair_timing, detailed_placement, global_route -end_incremental, detailed_route).
proc repair_routed_setup_hold {setup_margin hold_margin rules route_seconds} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $route_seconds]
}
