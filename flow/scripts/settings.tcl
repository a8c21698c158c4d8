# ============================================================================
# settings.tcl : Floorplan, grid and scan settings by level
# ============================================================================

# Sizes are in um. Utilization is standard-cell area over the core area that
# the macros and their halos leave free, taken from the synthesized netlist
# before scan.

# ----------------------------------------------------------------------------
# Every level
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set min_signal_layer M2

# Partitions and the sensor sit on a 0.576 by 0.192 um grid, where the M3
# to M7 tracks of every level coincide, so their pins stay on track
set placement_grid   {0.576 0.192}

# Clock pins of the SRAM models
set sram_clock_pins  {clk rclk wclk}

# Timing-driven global placement weighs nets by slack as it goes
set gpl_timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]

# ----------------------------------------------------------------------------
# Lookup bank
# ----------------------------------------------------------------------------

# The bank's shape is not set here, because the floorplan derives it from
# the top
set settings(tou_bank,utilization)  0.53
set settings(tou_bank,core_margin)  0.54
set settings(tou_bank,top_layer)    M6
set settings(tou_bank,macro_halo)   2.0
set settings(tou_bank,macro_orient) {fakeregfile_128x64 MY}
set settings(tou_bank,pin_sides)    {* east}
set settings(tou_bank,clock_ports)  {core_clk clk}
set settings(tou_bank,chains)       {core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}}

# Placed at 12 points above the cells' share, the bank packed its centre to
# 80 to 100% in 5 um bins and left its corners at a third (run R3). Two
# points spread it evenly, and the placer then takes 0.64 as the least it
# can reach.
set settings(tou_bank,density_margin) 0.02

# Global routing took 56% of the M2 tracks against 17% of M6 and found no
# overflow, yet iteration 0 of detailed routing left 22,488 violations,
# mostly end-of-line keep-outs and shorts on M2 where the cells' pins are
# reached. Holding back more of M2 and M3 sends the longer wires up, and
# iteration 0 left 13,196 (run D1). Repair after global routing runs again
# on the new routes, up to three rounds.
set settings(tou_bank,grt_adjustment)    {M2 0.6 M3 0.45 M4 0.25 M5 0.15 M6 0.15}
set settings(tou_bank,grt_repair_rounds) 3

# ----------------------------------------------------------------------------
# Row buffer
# ----------------------------------------------------------------------------

# The eight RAMs stand in one row of four mirrored pairs. Each pair shares
# a pin channel wide enough for the hold buffers on its inputs, and pairs
# meet back to back.
set settings(tou_rowbuf,utilization)  0.52
set settings(tou_rowbuf,core_margin)  0.54
set settings(tou_rowbuf,top_layer)    M6
# Clock nets keep to M4 to M6. On M2 to M6 the router of run D1 took nine
# nets between tree buffers 22 to 83 um along M2 and M3, where one wire
# alone took 43 ps at every corner: that branch came out 27 ps ahead of the
# mean at SS and 71 ps after it at FF, which failed hold at FF on the
# rd_data port registers behind it (run E2).
set settings(tou_rowbuf,clock_layers) M4-M6
set settings(tou_rowbuf,macro_halo)   2.0
set settings(tou_rowbuf,pin_channel)  10.0
set settings(tou_rowbuf,back_gap)     1.0
set settings(tou_rowbuf,macro_orient) {fakeram_256x64 {MY R0}}
set settings(tou_rowbuf,pin_sides)    {ain_* south aout_* south * north}
set settings(tou_rowbuf,clock_ports)  {core_clk clk}
set settings(tou_rowbuf,chains)       {core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}}

# Placement spreads the cells evenly, as in the bank (run D1)
set settings(tou_rowbuf,density_margin) 0.02

# The north band over the RAM row overflowed with a quarter of each layer
# held back (run R1), and so did the bank's adjustments by layer (60% of
# M2), for 50 extra rounds (run D1). Less of M2 and M3 is held back here,
# which took the M2 demand from 122,057 to 89,608 tracks with no overflow.
set settings(tou_rowbuf,grt_adjustment) {M2 0.45 M3 0.35 M4 0.15 M5 0.1 M6 0.1}

# The band's long nets came out of global routing with detours that put
# setup at -1,176 ps before repair, and legalizing the repair's buffers in
# the full rows moved cells up to 20 um, so each rerouted round lost more
# (-495 ps after one round). Routing the worst 10% of nets first, on layers
# chosen by resistance, gave -95 ps before repair, and three rounds of
# repair and rerouting gave +26.3 ps (run R3).
set settings(tou_rowbuf,grt_args)          {-critical_nets_percentage 10 -resistance_aware}
set settings(tou_rowbuf,grt_repair_rounds) 3

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The die is twice as wide as it is tall. Its height is the north band plus
# two banks and the channel between them. Each side channel carries a whole
# bank interface of about 420 wires up beside the row buffer, so it is made
# as wide as the 12 um limit allows after the 0.576 um placement grid.
set settings(tou_top,aspect)           0.5
set settings(tou_top,core_margin)      1.08
set settings(tou_top,top_layer)        M7
set settings(tou_top,band_height)      20.0
set settings(tou_top,bank_channel)     6.0
set settings(tou_top,side_channel)     11.0
set settings(tou_top,max_channel)      12.0
set settings(tou_top,south_strip)      10.0
set settings(tou_top,partition_halo)   1.0
set settings(tou_top,sensor_size)      25.0
set settings(tou_top,sensor_halo)      5.0
set settings(tou_top,sensor_west)      0.4
set settings(tou_top,sensor_north)     [expr {1.0 / 3}]
set settings(tou_top,port_flop_reach)  10.0
set settings(tou_top,macro_orient)     {tou_bank {R0 MY} tou_rowbuf R0 tou_sensor R0}
set settings(tou_top,pin_sides)        {l2_* north disp_* west arr_* south ring_* east
                                        core_clk north core_rst_n north scan_* north
                                        test_mode north}
set settings(tou_top,registered_ports) {l2_* disp_* arr_* ring_in_* ring_out_*}
set settings(tou_top,clock_ports)      {core_clk core_clk ring_clk ring_clk}
set settings(tou_top,chains)           {core_clk {scan_in[20] scan_in[21] scan_in[22] scan_in[23]}
                                        ring_clk {scan_in[24]}}
set settings(tou_top,grt_adjustment)   0.25
set settings(tou_top,density_margin)   0.12

# The top's clock wires run hundreds of um, and its tree is built for wires
# on M5. Routed on M2 to M7, they put the port flops' clock 237 ps late for
# hold at FF after global routing, and on M4 to M7 still 120 ps (a row
# buffer output flop clocked at 639 ps at FF, against a mean of 447 ps in
# the tree's estimate). They are kept on M5 to M7.
set settings(tou_top,clock_layers)     M5-M7

# The global router shuts M7 over the partitions while M7 is its top layer
# (global_route.tcl), so it is given M8 at no capacity
set settings(tou_top,grt_cover_layer)  M8

# Registers that the tree builder leaves on the nets between its buffers
# are moved to buffers of their own, so that those nets keep to the clock
# layers (clock_repair.tcl)
set settings(tou_top,clock_isolate_registers) 1

# Port register branches of the row buffer that lie early take delay
# buffers (clock_repair.tcl): span, guard and step (ps), passes, and the
# buffer; after the tree is built on the placement estimate, and in the
# first round of the ECO stage on the extracted tree. After the stock tree
# and its timing repair, the row buffer's port registers lay from 57.3 ps
# ahead of their mean to 51.0 ps after it in the placement estimate, against
# 58.8 ps allowed on each side, and the branch of u_wdat.u_data_gate was
# the earliest; with two delay buffers they lie from 44.9 ps ahead to
# 37.9 ps after it (run F12). A span of 55 ps there gave 35.5 ps and
# 33.1 ps with five buffers, but the global routing of that tree ended with
# overflow and setup at -799.9 ps, where that of the tree with two buffers
# ended with none and -68.1 ps (run F12).
set settings(tou_rowbuf,port_branch_balance)     {70 15 15 8 BUFx4_ASAP7_75t_L}
set settings(tou_rowbuf,eco_port_branch_balance) {55 15 15 6 BUFx4_ASAP7_75t_L}

# The stock tree left the port registers up to 62 ps after the mean arrival
# at SS in its own estimate (76 of 1,372 over the 58.8 ps rule), because
# long branches to the die's edges were buffered after the tree was
# balanced. Buffers every 50 um while the tree is built, and sink clusters
# of 25 um at most, brought every port register within 41 ps of the mean
# (run T3, placement estimate).
set settings(tou_top,cts_args)         {-distance_between_buffers 50 -sink_clustering_max_diameter 25}

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# Setup lost about 30 ps between global and detailed routing in run R1
# (bank +11.1 to -16.7 ps, row buffer -32.6 to -63.1 ps), and slews over
# the limit appeared on long routed wires (192 pins in the row buffer).
# Every level keeps a 30 ps setup margin and 10% on slew and capacitance
# from run R2 on.
foreach level_name {tou_bank tou_rowbuf tou_top} {
  set settings($level_name,setup_margin) 30
  set settings($level_name,slew_margin)  10
  set settings($level_name,cap_margin)   10
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Bumps form a VDD and VSS checkerboard at 36 um, each modeled as a 16 um
# pad on M9. M9 straps alternate every 4.5 um, and each bump column falls
# midway between two of them, so every pad covers two straps of each net.
set bump_pitch 36.0
set bump_pad   16.0
set mesh_pitch 9.0
set mesh_width 1.6
