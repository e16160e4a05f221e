# Wrappers of the layout tool's own commands for the metal-only change, beside layout_hooks.tcl

# Opens, dead ends and rings of the routed wires, by metal alone
# OpenROAD: none; the detailed router's own check reports shorts and spacing only.
proc count_wiring_faults {} {
    check_wiring -verbose
}

# Rings of metal that a route leaves on one net, opened
# OpenROAD: none; the detailed router leaves such loops, which are no rule violation.
proc open_wire_rings {} {
    finish_route
}
