# Spare cell groups of release 1.3, read with the flow settings
# A square grid of 12 by 12 points over the core. A point in a zone, or where the group finds no room, moves to
# the nearest place within reach, else drops. The group packs into whitespace within its window.
set spare_grid 12
set spare_move_max 50
set spare_move_step 5
set spare_window_x 30
set spare_window_y 8
set spare_row_weight 4
set spare_channels {loop {loop_a loop_b} accum {accum_2 accum_0 accum_1}}
# kind, cell, count
set spare_mix {
    inv     sg13g2_inv_2      2
    nand2   sg13g2_nand2_2    2
    nor2    sg13g2_nor2_2     2
    aoi21   sg13g2_a21oi_2    1
    oai21   sg13g2_o21ai_1    1
    mux2    sg13g2_mux2_2     1
    xor2    sg13g2_xor2_1     1
    flop    sg13g2_sdfrbpq_1  2
    clkbuf  sg13g2_buf_2      1
    buf     sg13g2_buf_2      2
    diode   sg13g2_antennanp  1
    tielo   sg13g2_tielo      1
    tiehi   sg13g2_tiehi      1
}
set spare_tie_layers Metal2-Metal3
set fanout_limit 8

# Reach of the groups, the plan's figures that the floorplan check holds
set spare_groups_min 111
set spare_reach_max 165
set spare_flop_reach_max 175
set spare_channel_route_max 875
