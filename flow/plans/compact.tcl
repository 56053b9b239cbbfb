# Compact derivative settings

# Outline: 419 rows by 2,750 sites, a core of 148.500 x 113.130 um inside a margin of
# 2.16 um, so a die of 152.820 x 117.450 um (17,948.7 um2, 1.301 to 1)
set plan(rows) 419
set plan(sites) 2750

# Macro band: the rows start 5 um from the core's west edge, the facing channels stay
# 16 um wide, and the sideband macro's channel towards the compactor is 12 um
set plan(west_offset) 5.0
set plan(sideband_channel) 12.0

# The compactor strip, from the sideband channel's east edge to the core's east edge,
# is held to a density bound of 70% in global placement, which spreads it to about 45%
set plan(strip_max_density) 70

# Spare cells: clusters of two NAND2, two NOR2, two INVx2, one INVx4, one BUFx2, one BUFx4,
# one AOI21 and one OAI21, all RVT, with one tie cell each. Regions in order: name,
# lower-left and upper-right corner in um, and the pitch of the grid in x and y.
# strip_x0 stands for the strip's west edge.
set plan(spare_cells) {
  NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 INVx4_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
}
set plan(spare_tie) TIELOx1_ASAP7_75t_R
set plan(spare_regions) {
  compactor  strip_x0 2.16 150.66 115.29  12.0 12.0
  registers  45.0 2.16 strip_x0 40.0      12.0 12.0
  core       2.16 2.16 150.66 115.29      20.0 16.0
}

# Delay cells for the repairs
# The platform bars them from repair; hold repair takes them for their delay, and setup
# repair now and then to take side loads off a critical net.
set plan(free_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock gates and leaf buffers in LVT
# Leaf buffers stop at BUFx6f, and gate copies keep 20 registers: larger LVT leaves and
# copies of 16 registers drew 0.76 mW more (run compact_power).
set plan(leaf_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set plan(gate_master) ICGx2_ASAP7_75t_L

# ECO guards
# The first routed layout read setup 16.4 ps below the sign-off and hold 0.3 ps above it
# (run compact_b).
set plan(eco_setup_margin) 30
set plan(eco_hold_margin) 12

# Clock-pin slew at the ECO stage
# The sign-off holds clock pins to 60 ps at TT, which the flow reads as about 82 ps at SS
# (1.43 to 1.48 times, run power1); run compact_c's first build had 40 pins over, behind two
# LVT gate copies and one leaf.
set plan(clock_pin_slew) 82
