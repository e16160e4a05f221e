# Power grid: core ring to the core supply pads, top-metal mesh, Metal5 over the cells and SRAMs, Metal1 rails
source [file join [file dirname [info script]] common.tcl]
open_stage scan

# Sizes at 1.25 times a 60 mW peak, 62.5 mA a rail, against 24 mV (2% of 1.2 V) and 60% of the LEF's current limits
# Ring: 10 um carries 90 mA at 60% of TopMetal1's 15 mA/um, more than a whole rail's 62.5 mA
# Mesh: TopMetal1 and TopMetal2, 4 um at a 75.6 um pitch, 0.4 and 0.27 ohm a core square, about 1.3 mV across the core
# Mesh: the busiest strap end carries 1.5 mA, 0.37 mA/um against 9 mA/um allowed
# SRAMs: Metal5 at a 12.6 um pitch crosses the 19 um VDDARRAY! pins of the 64x64, 2.4 mA a strap at 60%
# Metal5: straps sit midway between two rails (18.9 um apart, 37.8 um pitch), clear of the rails' via stacks to TopMetal1
# Metal5 and TopMetal1 pitches leave over 15 um and 30 um between straps for the clock trunk's wide wires
# Metal1: rails every row, 0.02 mV along 75.6 um at 0.1 uA/um
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -spacing 16.9 -offset 17.01 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# Metal1 and Metal5 run in parallel and no strap lies over a rail, so this pair adds no vias, but without it
# the channel repair finds the rails beside accumulation 2 unjoined and stops. A strap over a rail of its net
# gets a via stack along its whole length, and the stack's Metal2 to Metal4 cut every vertical track there.
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: denser Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells [design_macros] -voltage_domains Core -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.15
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt
}
save_stage pdn
