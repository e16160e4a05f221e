# Read the hand-off netlist, SPEF, SDC and Liberty model back into OpenROAD, for scripts/handoff_readback.py
# VIEW is netlist (the netlist with SPEF and SDC) or model (the Liberty model in a wrapper). Results are lines
# that start with RESULT.

set view $::env(VIEW)
set top $::env(TOP)
set_thread_count $::env(THREADS)

proc result {args} { puts "RESULT [join $args]" }

# Worst slack of every port's own paths, as the sign-off run reports them
proc port_slacks {} {
    foreach port [get_ports *] {
        set name [get_property $port name]
        if {[get_property $port direction] eq "input"} { set side -from } else { set side -to }
        foreach delay {max min} {
            set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
            if {![llength $paths]} { continue }
            set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
            result port $name $delay [format %.4f $worst]
        }
    }
}

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

if {$view eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $top
    result cells [llength [get_cells *]] ports [llength [get_ports *]]

    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
    report_parasitic_annotation -report_unannotated

    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        result worst $delay [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
    }

    # Worst setup between registers: an endpoint whose worst path neither starts nor ends at a port or a scan
    # lockup latch
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {[string match *scan_lockup_* $ends] || ![string match */* [lindex $ends 0]] || ![string match */* [lindex $ends 1]]} { continue }
        result registers max [format %.4f [get_property $path slack]] [lindex $ends 1]
        break
    }
    if {[info exists ::env(PORTS)]} { port_slacks }
} else {
    read_liberty $::env(MODEL)
    # The driver writes a wrapper with one instance of the model, its ports tied straight to the top's.
    read_verilog $::env(WRAPPER)
    link_design ${top}_model_top
    read_sdc $::env(SDC_FILE)

    port_slacks
}
