# Hand-off netlists of the routed chip: logic only, and with supplies for LVS
source [file join [file dirname [info script]] handoff_common.tcl]
open_final

# Cells without devices: core fill, pad fill and the pad ring's corners
set fillers [list sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 $pad_corner {*}$pad_fillers]

# The logic netlist also drops the bond pads, which are metal only and have no model in the kit. Each port then
# lands on its pad cell's pad pin. Antenna diodes stay, because they load their nets and the SPEF names them.
write_verilog -remove_cells [list {*}$fillers $bondpad] $handoff/$top.v

# The LVS netlist keeps the bond pads and every supply connection.
write_verilog -include_pwr_gnd -remove_cells $fillers $handoff/$top.pg.v

set counts {}
foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
set left_out 0
foreach name $fillers { if {[dict exists $counts $name]} { incr left_out [dict get $counts $name] } }
puts "netlist: $left_out fill and corner cells left out of both, [dict get $counts $bondpad] bond pads left out of $top.v"
