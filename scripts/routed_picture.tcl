# Picture of the routed chip from its DEF: macros, cells and the clock nets
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_def $::env(DEF)

# Signal wires would hide everything else, so the grid and the clock nets are drawn over the macros.
# save_image keeps only the last -display_option it is given.
save_image -width 700 -display_option {Nets/Signal false} $::env(IMAGE)
