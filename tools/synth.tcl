# Synthesis of plr_chip at the slow corner
# Words: output folder, thread count, functional SDC, then the RTL files in compile order.
lassign $argv out threads sdc
set sources [lrange $argv 3 end]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SRAM kinds that the RTL instantiates
set macros {}
foreach source $sources {
    set channel [open $source]
    foreach name [regexp -all -inline {RM_IHPSG13_\w+_bm_bist} [read $channel]] {
        if {$name ni $macros} { lappend macros $name }
    }
    close $channel
}
set macros [lsort $macros]

# Libraries, cells first since the first sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach name $macros { read_liberty $sram/lib/${name}_slow_1p08V_125C.lib }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name $macros { read_lef $sram/lef/$name.lef }

# Pads stay as instantiated, and the platform's barred cells stay barred
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count $threads

# Registers pair by name with the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised flat and grouped back into its modules, so cells can be counted by unit
set_keep_hierarchy -all -across
read_rtl -top plr_chip {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/plr_chip.v

# Cells by unit, from the flat netlist's instance paths
set units {
    lanes        {u_core.g_lane}
    loop         {u_core.u_loop}
    scheduler    {u_core.u_hop_sched}
    accumulation {u_core.u_accum_mgr}
    io_spi       {u_core.u_sample_if u_core.u_spi u_core.u_regs u_core.u_meas_fifo u_core.u_clk_rst u_core}
    top          {}
}
set channel [open $out/plr_chip.v]
set text [read $channel]
close $channel
foreach {unit prefixes} $units { set count($unit) 0 }
set pads 0
set macros 0
foreach {line master instance} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $text] {
    if {[string match RM_IHPSG13_* $master]} { incr macros; continue }
    if {[string match sg13g2_IOPad* $master]} { incr pads; continue }
    set found top
    foreach {unit prefixes} $units {
        foreach prefix $prefixes {
            set length [string length $prefix]
            if {[string equal -length $length $prefix $instance] && [string index $instance $length] in {. [}} {
                set found $unit
                break
            }
        }
        if {$found ne "top"} break
    }
    incr count($found)
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-14s %8s" unit cells]
set total 0
foreach {unit prefixes} $units {
    puts $report [format "%-14s %8d" $unit $count($unit)]
    incr total $count($unit)
}
puts $report [format "%-14s %8d" total $total]
puts $report [format "%-14s %8d" pads $pads]
puts $report [format "%-14s %8d" macros $macros]
close $report
