# Derivative with 64-word register files

# Outline: 500 rows by 3,274 sites, a core of 176.796 x 135.000 um inside a margin of
# 2.16 um, so a die of 181.116 x 139.320 um (25,233.1 um2, 1.300 to 1)
set plan(rows) 500
set plan(sites) 3274

# Row buffer: nine lanes of two fakeregfile_64x64 banks in three rows of three lanes, from the
# top row down and west to east, the sideband lane 8 at the east end of the middle row. Each
# lane's pair faces its own 16 um channel.
set plan(row_master) fakeregfile_64x64
set plan(row_count) 18
set plan(row_arrangement) lanes
set plan(lane_rows) {{0 1 2} {3 4 8} {5 6 7}}
set plan(channel) 16.0

# Spare cells: release 2.0's clusters, denser over the register block. The compactor strip
# takes a coarser grid than the rest of the core, so it holds no more than its share of them.
set plan(spare_cells) {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
}
set plan(spare_tie) TIELOx1_ASAP7_75t_R
set plan(spare_regions) {
  registers  45.0 2.16 strip_x0 40.0      10.0 10.0
  core       2.16 2.16 strip_x0 999.0    18.0 14.0
  compactor  strip_x0 2.16 999.0 999.0    24.0 16.0
}

# Clock gates and leaf buffers stay SLVT, release 1.0's choice. With release 2.0's LVT leaves the
# first layout (run banked_a) read 354.7 ps of insertion in func and 387.6 ps in capture at SS,
# with 96.9 ps of skew on core_clk, against 350 and 80 ps.

# core_clk's H-tree spans every sink. With the middle 98% (run banked_b) its box began at x 60 um,
# east of the west lanes' channels, whose capture registers then hung four buffers deep below the
# box's west taps and arrived 53 ps after the mean (326 ps in func, 359 ps in capture at SS).
set plan(tree_trim) 0.0

# ECO guards
set plan(eco_setup_margin) 30
set plan(eco_hold_margin) 12

# Clock-pin slew at the ECO stage
set plan(clock_pin_slew) 82

# Drop estimate at the floorplan with the derivative's power budget (Caph-FXS specification,
# 64-word register files), each clock domain's cell power over its region, in mW: core_clk's over
# the compactor strip, the channel registers and bank logic over the band, phy_clk's over the west
# column, hclk's over the register block and the cells of no domain over the whole core. Each bank
# carries its workload power at its gated clocks' rate, and the limits' own figure on top.
set plan(power_regions) {
  core_clk  strip_x0 core_y0 core_x1 core_y1  12.29
  channels  core_x0 band_y0 strip_x0 core_y1  3.00
  phy_clk   core_x0 core_y0 45.0 core_y1      6.63
  hclk      45.0 core_y0 strip_x0 40.0        0.40
  none      core_x0 core_y0 core_x1 core_y1   0.21
}
set plan(macro_power) {fakeregfile_64x64 3.993e-3 fakeram7_64x28 3.421e-3}

# M7 straps at half release 1.0's pitch, as release 3.0's grid
set plan(m7_pitch) 5.4
