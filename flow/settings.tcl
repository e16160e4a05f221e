# Lensing-PLR layout settings, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set site CoreSite
set top plr_chip

# Floorplan
# Standard cells plus macros over the core, on the scan-inserted netlist.
set utilization 53
# Positions of the macros are stated from the core edges and need this much core.
set core_minimum 1480
# Core side and margin rounded up to whole rows and sites (3.78 um rows, 0.48 um sites).
set core_grid 30.24
# Seal ring 70, bond pad 70, pad 180 and core ring 40 um on each side.
set sealring_offset 70
set bondpad_size 70
set pad_depth 180
set core_ring_space 40
set bondpad bondpad_70x70
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pad order: south and north west to east, west and east south to north.
# A port name stands for its signal pad, VDD, VSS, IOVDD and IOVSS for supply pads.
set pads_west {
    smp_i[0] smp_i[1] smp_i[2] smp_i[3] smp_i[4] smp_i[5]
    smp_q[0] smp_q[1] smp_q[2] smp_q[3] smp_q[4] smp_q[5]
    VDD VSS IOVDD IOVSS
}
set pads_south {
    clk smp_clk IOVDD IOVSS agc_gain[0] agc_gain[1] agc_gain[2] VDD
    VSS agc_gain[3] agc_gain[4] agc_gain[5] IOVDD IOVSS VDD VSS
}
set pads_north {
    IOVDD IOVSS VDD rst_n spi_sck spi_cs_n spi_mosi spi_miso
    irq VSS IOVDD IOVSS VDD VSS IOVDD IOVSS
}
set pads_east {
    epoch IOVDD IOVSS test_mode scan_en scan_in[0] scan_in[1] scan_in[2]
    scan_in[3] VDD VSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] IOVSS
}
set supply_pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Macros: instance pattern, x from the core's west or east edge, y from its south or north edge or as a
# share of its height, orientation, and halos west, south, east, north.
# Accumulation 2 sits over the gap between 0 and 1, 160 um above the south row.
# The measurement FIFO stands under loop state B as B stands under A, so no macro lies across the middle
# band of the core, which carries the traffic between the north and south units. At 0.44 of the core height it
# closed 40% of the vertical tracks there and left global routing 58,000 tracks over capacity.
set macro_gap_south 40
set macro_channel_loop 80
set macro_channel_accum 160
set macro_halo 40
set macro_halo_pin_channel 10
set macros {
    hop_table   *u_hop_sched.u_sram.*   {west 0}       {north 0}             R0 {40 40 40 40}
    loop_a      *u_loop.u_sram_a.*      {east 0}       {north 0}             R0 {40 10 40 40}
    loop_b      *u_loop.u_sram_b.*      {east 0}       {below loop_a 80}     R0 {40 10 40 40}
    meas_fifo   *u_meas_fifo.u_sram.*   {east 0}       {below loop_b 80}     R0 {40 40 40 40}
    accum_1     *u_accum_mgr.u_sram1.*  {east 0}       {south 0}             MX {40 40 40 10}
    accum_0     *u_accum_mgr.u_sram0.*  {west_of accum_1 40} {south 0}       MX {40 40 40 10}
    accum_2     *u_accum_mgr.u_sram2.*  {over_gap accum_0 accum_1} {above accum_1 160} R0 {40 10 40 40}
}

# Loop state B holds one bit, so the channel over the FIFO needs room only for the repair of B's pins. Left open,
# it took 219 lane cells, whose wires then ran out through its west end, 3.9 mm for 0.27 mm apart.
set soft_channels {loop_b meas_fifo}

# Scan
set scan_chains 4
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# Routing
# Signals route on Metal2 to Metal5, and the clock trunk may also use TopMetal1.
set signal_layers Metal2-Metal5
set clock_layers Metal2-TopMetal1

# Placement
set place_density 0.60
