# Caph-FXS functional mode

set constraint_mode func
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

# Define hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Select mission mode
# With test_mode low both OCCs pass their functional clock and the hclk mux
# passes hclk. The tester is absent, so scan_en is low too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop scan_clk, since no tester drives it in mission mode
set_case_analysis 0 [get_ports scan_clk]

# Settle the OCC mode muxes
# Their enables are registered on the functional clock and settle while
# test_mode stands still. The constants hold them as they settle, with the
# functional clock on (A2) and the test path off (B2).
set_case_analysis 1 [get_pins -hierarchical *u_mode_mux/A2]
set_case_analysis 0 [get_pins -hierarchical *u_mode_mux/B2]

source [file join $constraint_dir boundary.sdc]
source [file join $constraint_dir crossings.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir scan.sdc]
