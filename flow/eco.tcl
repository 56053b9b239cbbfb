# Timing ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
load_clocked_stage

# Count what fails on the extracted wires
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

# Count the violations that the router left
set markers [count_drc_markers [file join $report_dir eco_drc_before.rpt]]
puts "eco: $markers routing violations in the routed design"

lassign [count_failures eco [file join $report_dir eco_before.rpt]] setup hold slews loads
set summary [file join $report_dir eco_summary.rpt]
set channel [open $summary w]
puts $channel [format "%-8s %12s %12s %8s %8s %8s" "" "setup (ps)" "hold (ps)" slews loads markers]
puts $channel [format "%-8s %12.1f %12.1f %8d %8d %8d" before $setup $hold $slews $loads $markers]
close $channel

# Give LVT clock cells their SLVT twin where they drive a clock pin over a plan's slew limit
# A plan's LVT gates and leaves are sized by the tree builder before routing, and a few long
# leaf wires leave their clock pins over the sign-off's limit. The twin has the same footprint
# and pins, so the routes stay.
set clock_pin_slew [plan clock_pin_slew 0]
set clock_swaps 0
if {$clock_pin_slew > 0} {
  set drivers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_pin_slew} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF).*_ASAP7_75t_L$} $master] && [regsub {_L$} $master _SL twin]} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      puts "eco: $name from $master to $twin for its clock pins' slew"
      incr clock_swaps
    }
  }
  if {$clock_swaps > 0} {
    lassign [count_failures eco [file join $report_dir eco_clock.rpt]] setup hold slews loads
  }
  set channel [open $summary a]
  puts $channel [format "%-8s %d LVT clock cells to SLVT for a clock-pin slew over %.0f ps" clock $clock_swaps $clock_pin_slew]
  close $channel
}

# Closure margins on the router's own extraction
# Sign-off reads setup about 8 ps better and hold about 2 ps worse than this
# extraction. These margins keep the routed block at least at +50 ps setup and
# +6 ps hold in sign-off, the margins of the frozen design.
# A plan may set its own from the comparison of its first routed layout with sign-off.
set setup_margin [plan eco_setup_margin 45]
set hold_margin [plan eco_hold_margin 10]

if {$setup >= $setup_margin && $hold >= $hold_margin && $slews == 0 && $loads == 0 && $markers == 0
    && $clock_swaps == 0} {
  # Pass the routed database on unchanged
  # Extraction has dropped the router's patches from this session's copy, so the files are copied.
  file copy -force $::env(FLOW_IN) $::env(FLOW_ODB)
  file copy -force [file rootname $::env(FLOW_IN)].def $::env(FLOW_DEF)
  # A copy keeps the routed stage's date, so date the copies now, after the stage's stamp
  foreach path [list $::env(FLOW_ODB) $::env(FLOW_DEF)] {
    file mtime $path [clock seconds]
  }
  puts "eco: every margin is met, so $::env(FLOW_ODB) is the routed design unchanged"
  exit 0
}

# Take the fill out so that new and larger cells find room
remove_fillers

# Repair on extracted wires, route the changes and extract again, round by round
repair_routed $setup_margin $hold_margin [file join $report_dir eco_drc.rpt]

# Fill the rows again and settle the fill against the wires
filler_placement $fill_masters
global_connect
check_placement
detailed_route -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  set markers [mend_routing]
}
puts "eco: $markers routing violations after the ECO"

# Write the database before the last extraction, which drops the router's patches
save_stage

lassign [count_failures eco [file join $report_dir eco_after.rpt]] setup hold slews loads
set channel [open $summary a]
puts $channel [format "%-8s %12.1f %12.1f %8d %8d %8d" after $setup $hold $slews $loads $markers]
close $channel
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0 || $markers > 0} {
  puts "eco: failures remain after the ECO, see $summary"
}
