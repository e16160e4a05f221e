# Picture of the routed chip from its DEF: macros, cells and the clock nets
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_bm_bist.lef] { read_lef $lef }
read_def $::env(DEF)

# Signal and supply wires would hide the tree, so only clock nets are drawn
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock true} $::env(IMAGE)
