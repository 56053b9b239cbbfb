# Edits of a routed design

# Count what fails on the extracted wires, read back from SPEF
proc count_failures {stage report} {
  set spef [file rootname $::env(FLOW_ODB)].spef
  extract_parasitics
  write_spef $spef
  read_spef $spef
  lassign [report_clock_slack $report $stage] setup hold
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
    $stage $setup $hold $slews $loads]
  list $setup $hold $slews $loads
}

# Add a cell's signal nets to a dictionary of nets to route again
proc add_signal_nets {nets_name inst} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}

# Take the wires off the given nets, so that the router routes them again
proc clear_wires {net_names} {
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
