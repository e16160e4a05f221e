# Pictures of the routed chip: the floorplan view for the README and the core clock tree
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach lib [glob $sram/lib/RM_IHPSG13_*_bm_bist_slow_1p08V_125C.lib] { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }

# Drawing needs the GUI's display controls, which exist only inside gui::show.
proc draw {} {
    set out $::env(OUT)

    # Floorplan view
    # The supply grid covers the whole core, so it is left out. Cells, SRAMs and pads stay, signal wires go,
    # and only the clock trunk and the SRAM branches are drawn over them.
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Net -name clk_trunk* -highlight 1
    select -type Net -name clk_root* -highlight 1
    select -type Net -name clk_sram_* -highlight 3
    save_image -width 900 $out/chip.png
    gui::clear_highlights -1
    gui::clear_selections

    # Clock tree of the core clock at the slow corner
    gui::show_widget "Clock Tree Viewer"
    save_clocktree_image -clock clk -width 1000 -height 700 $out/clock_tree.png
    gui::hide_widget "Clock Tree Viewer"
}
gui::show draw false
