# Caph-FXS at-speed capture mode

set constraint_mode capture
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir grade.sdc]

# Define core_clk at the grade's period
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Define phy_clk
create_clock -name phy_clk -period 1280 [get_ports phy_clk]
set_clock_uncertainty -setup 25 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# Define scan_clk, which reaches the hclk domain through its test mux.
# The tester's edge is given 100 ps of setup uncertainty because the sign-off
# takes no uncertainty of zero.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select capture mode
# With test_mode high and scan_en low each OCC passes its programmed
# functional-rate pulses and the hclk mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop hclk, since the hclk mux takes scan_clk in both test modes
set_case_analysis 0 [get_ports hclk]

# Settle the OCC mode muxes
# Their enables are registered on the functional clock and settle while
# test_mode stands still. The constants hold them as they settle, with the
# functional clock off (A2) and the test path on (B2).
set_case_analysis 0 [get_pins -hierarchical *u_mode_mux/A2]
set_case_analysis 1 [get_pins -hierarchical *u_mode_mux/B2]

source [file join $constraint_dir boundary.sdc]
source [file join $constraint_dir crossings.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
