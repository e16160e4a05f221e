# Finish: filler cells, supplies, final database, DEF and netlist
source [file join [file dirname [info script]] corners.tcl]
open_corner_stage eco
file mkdir $build/finish $build/final

# Filler cells
# Plain fill cells only, because the decap cells' Metal1 breaks rule M1.b next to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $build/finish/check_placement.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/finish/grid_$net.rpt
}

# Final views
set final $build/final/$top
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [list $bondpad $pad_corner {*}$pad_fillers sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1] $final.v
set die [[ord::get_db_block] getDieArea]
set out [open $build/final/die_um w]
puts $out [format %.3f [microns [expr {[$die xMax] - [$die xMin]}]]]
close $out

# Databases are written ahead of extraction, which drops the router's patches
save_stage finish

# Timing on extracted wires
# Extraction refuses a layout with shorts, and the timing report then says so instead of stopping the stage.
if {[catch {extract_for_timing $platform/IHP_rcx_patterns.rules} message]} {
    set out [open $build/finish/timing.rpt w]
    puts $out "no extraction: $message"
    close $out
} else {
    report_corners $build/finish/timing.rpt
    report_clock_latency -digits 3 >> $build/finish/timing.rpt
    report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 20 -digits 3 > $build/finish/limits.rpt
}
