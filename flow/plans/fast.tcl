# 1.2 GHz grade settings

# Outline: ROWS rows by SITES sites
set plan(rows) 461
set plan(sites) 3024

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

# Delay cells for the repairs
set plan(free_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock gates and leaf buffers in LVT, as release 2.0's
set plan(leaf_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set plan(gate_master) ICGx2_ASAP7_75t_L

# ECO guards
set plan(eco_setup_margin) 30
set plan(eco_hold_margin) 14

# Clock-pin slew at the ECO stage
set plan(clock_pin_slew) 82

# Clock-pin slew of SLVT clock cells after the ECO stage
# The layout of revision 3's corrections with the reset bypass cells left five pins of one SLVT BUFx4
# leaf at 61.2 ps at TT in sign-off, where the flow read 89 ps at SS.
set plan(clock_pin_upsize_slew) 86

# Drop estimate at the floorplan with the grade's power budget (Caph-FXS specification,
# Speed grade), each clock domain's cell power over its region, in mW: core_clk's with the
# faster repair over the compactor strip, phy_clk's over the west column, hclk's over the
# register block and the cells of no domain over the whole core. Each macro carries its
# measured power with its core_clk part scaled, and the limits' own figure on top.
set plan(power_regions) {
  core_clk  strip_x0 core_y0 core_x1 core_y1  17.24
  phy_clk   core_x0 core_y0 45.0 core_y1      7.88
  hclk      45.0 core_y0 strip_x0 40.0        0.40
  none      core_x0 core_y0 core_x1 core_y1   0.21
}
set plan(macro_power) {fakeregfile_128x64 7.985e-3 fakeram7_64x28 3.959e-3}

# M7 straps at half release 1.0's pitch. With release 1.0's grid the estimate read 3.07% on
# VDD, 2.19 points of it in M5 to M7 and the macro grid under the macros' 79.8 mW, while M8
# and M9 over the strip are at their widest already (2.0 um).
set plan(m7_pitch) 5.4
