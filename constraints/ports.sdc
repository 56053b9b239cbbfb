# Caph-FXS port budgets

source /opt/signoff/sdc.tcl

# A port whose clock does not run in this mode carries a value that the
# tester or the chip holds. It is bounded by the longest functional period, so
# that no held path is asked to be faster in test than in mission mode.
set held_bound 4000

# PHY port
set phy_inputs [get_ports phy_rx_*]
if {$constraint_mode in {func capture}} {
    set phy_outside [at_mean_arrival phy_clk]
    set_input_delay {*}$phy_outside -max 550 $phy_inputs
    set_input_delay {*}$phy_outside -min 0 $phy_inputs
} else {
    # The PCS holds the PHY inputs during shift, and scan_clk clocks their registers.
    set_max_delay $held_bound -ignore_clock_latency -from $phy_inputs
    # Held inputs have no hold check against a clock of their own.
    set_false_path -hold -from $phy_inputs
}

# Client port
set client_inputs [get_ports cli_ready]
set client_outputs [get_ports {cli_data* cli_tag* cli_cal* cli_valid}]
if {$constraint_mode in {func capture}} {
    set client_outside [at_mean_arrival core_clk]
    set_input_delay {*}$client_outside -max 450 $client_inputs
    set_input_delay {*}$client_outside -min 0 $client_inputs
    set_output_delay {*}$client_outside -max 500 $client_outputs
    set_output_delay {*}$client_outside -min 0 $client_outputs
} else {
    # The client demux holds cli_ready during shift, and scan_clk clocks its register.
    set_max_delay $held_bound -ignore_clock_latency -from $client_inputs
    # Held inputs have no hold check against a clock of their own.
    set_false_path -hold -from $client_inputs
    # The client demux ignores the port while the block shifts.
    set_max_delay $held_bound -ignore_clock_latency -to $client_outputs
    # Outputs that nobody reads in shift have no hold check.
    set_false_path -hold -to $client_outputs
}

# AHB port
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
if {$constraint_mode eq "func"} {
    set ahb_outside [at_mean_arrival hclk]
    set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
    set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
    set_output_delay {*}$ahb_outside -max 1600 $ahb_outputs
    set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
} else {
    # The fabric holds the AHB inputs in both test modes, and scan_clk clocks their registers.
    set_max_delay $held_bound -ignore_clock_latency -from $ahb_inputs
    # Held inputs have no hold check against a clock of their own.
    set_false_path -hold -from $ahb_inputs
    # The fabric ignores the AHB outputs in both test modes.
    set_max_delay $held_bound -ignore_clock_latency -to $ahb_outputs
    # Outputs that nobody reads in test have no hold check.
    set_false_path -hold -to $ahb_outputs
}

# Resets
# Asynchronous inputs must reach every register that reads them within one
# core_clk period of the grade.
set async_bound $core_clk_period
set domain_resets [get_ports {core_rst_n phy_rst_n}]
set bus_reset [get_ports hresetn]
if {$constraint_mode eq "func"} {
    # The domain resets assert asynchronously and are released through
    # synchronizers, so they are bounded rather than timed against a clock.
    set_max_delay $async_bound -ignore_clock_latency -from $domain_resets
    set_false_path -hold -from $domain_resets
    # The AHB fabric releases hresetn just after an hclk edge, and the hclk
    # logic leaves reset at the next one, so hresetn is timed as an AHB input.
    set_input_delay {*}$ahb_outside -max 1800 $bus_reset
    set_input_delay {*}$ahb_outside -min 0 $bus_reset
} else {
    # In both test modes the tester drives each domain reset directly and holds it around the capture.
    set reset_inputs [get_ports {core_rst_n phy_rst_n hresetn}]
    set_max_delay $held_bound -ignore_clock_latency -from $reset_inputs
    # A held reset has no hold check against a clock of its own.
    set_false_path -hold -from $reset_inputs
}

# Test controls
set static_inputs [get_ports test_pulses_*]
# The pulse counts are static while the registers that read them are clocked.
set_max_delay $async_bound -ignore_clock_latency -from $static_inputs
# Static inputs have no hold check against a clock.
set_false_path -hold -from $static_inputs
