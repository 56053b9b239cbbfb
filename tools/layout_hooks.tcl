# Layout hooks

# Mend the markers that detailed routing left, and return the count that remains
proc mend_routing {} {
  finish_route
}

# Count opens, dead ends and loops in the wiring by metal alone
proc count_wiring_faults {} {
  check_wiring
}

# Repair setup, hold, slews and loads on extracted routes, routing and extracting again each round
proc repair_routed {setup_margin hold_margin drc_report} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -output_drc $drc_report]
}

# Keep a net's wires within a range of routing layers, as far as the routers can
proc keep_net_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Repair setup, slews and loads on extracted routes where hold is met, so that no
# endpoint that meets hold is padded
proc repair_routed_without_hold {setup_margin drc_report} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -skip_hold \
    -route_args [list -output_drc $drc_report]
}

# Repair setup on the placement, with or without sizing cells
proc repair_placed_setup {sizing} {
  if {$sizing} {
    repair_timing -setup
  } else {
    repair_timing -setup -sequence {unbuffer buffer remap}
  }
}

# Give spare setup slack to power by smaller drives and higher thresholds, moving no cell
proc recover_power_in_place {} {
  repair_timing -recover_power 100 -skip_cell_moves
}
