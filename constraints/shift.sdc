# Caph-FXS scan shift mode

set constraint_mode shift
set constraint_dir [file dirname [info script]]
source [file join $constraint_dir grade.sdc]

# Define scan_clk
# The tester's edge is given 100 ps of setup uncertainty because the sign-off
# takes no uncertainty of zero.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select shift mode
# With test_mode and scan_en high scan_clk reaches every flop through the OCC
# bypass and the hclk mux.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Stop hclk, since the hclk mux takes scan_clk in both test modes
set_case_analysis 0 [get_ports hclk]

# Stop the functional clocks
# During shift they reach only the OCC pulse counters and mode muxes, which
# hold while scan_en is high, and those are timed in the other modes.
set_case_analysis 0 [get_ports {core_clk phy_clk}]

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
