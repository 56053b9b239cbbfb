# Power recovery on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] routed_edits.tcl]
load_clocked_stage
set block [ord::get_db_block]

# Time the routed wires without reading them back from SPEF, since the recovery changes no cell
# on annotated wires. Hold reads about 20 ps lower on this extraction than read back.
extract_parasitics
lassign [report_clock_slack [file join $report_dir power_before.rpt] power] setup hold
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set summary [file join $report_dir power_summary.rpt]
set channel [open $summary w]
puts $channel [format "%-8s %12s %12s %8s %8s %8s" "" "setup (ps)" "hold (ps)" slews loads cells]
puts $channel [format "%-8s %12.1f %12.1f %8d %8d %8d" before $setup $hold $slews $loads 0]
close $channel

# Find the test controls' trees: every cell whose output is constant while test_mode and scan_en
# are held, as every mode's case analysis holds them. The timer gives their nets no slew, while the
# sign-off holds their pins to the slew limit, so they keep their cells.
proc constant_cells {ports} {
  set block [ord::get_db_block]
  set constant_nets [dict create]
  foreach port $ports {
    dict set constant_nets [[[$block findBTerm $port] getNet] getName] 1
  }
  set cells [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    foreach net_name [dict keys $constant_nets] {
      foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]
            || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set all_constant 1
        set outputs {}
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$pin isInputSignal] && ![dict exists $constant_nets [$net getName]]} {
            set all_constant 0
          } elseif {[$pin isOutputSignal]} {
            lappend outputs [$net getName]
          }
        }
        if {$all_constant} {
          dict set cells [$inst getName] 1
          foreach name $outputs {
            dict set constant_nets $name 1
          }
          set grown 1
        }
      }
    }
  }
  dict keys $cells
}
set test_control_cells [constant_cells {test_mode scan_en}]
puts "power: [llength $test_control_cells] cells of the test controls' trees keep their cells"

# Keep every cell's master, to find the cells that the recovery changes
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Give the setup slack to power
# The placement's repair can size thousands of cells for slack that the routed block does not
# need. The recovery takes smaller drives and higher thresholds in place, so no cell moves and
# the clock trees stay. It spends nearly all the slack whatever margin it is given, so the
# repair below gives the critical paths their margin back.
global_route -start_incremental
remove_fillers
set_dont_touch [get_cells $test_control_cells]
recover_power_in_place
unset_dont_touch [get_cells $test_control_cells]

# Route again the nets of every cell that changed its footprint
# A cell of another threshold has the same layout and pins, so its nets keep their wires.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] eq $master} {
    continue
  }
  incr changed
  regexp {^(.*)_ASAP7_75t_\w+$} [dict get $start_masters $name] -> old_base
  regexp {^(.*)_ASAP7_75t_\w+$} $master -> new_base
  if {$old_base eq $new_base} {
    continue
  }
  add_signal_nets touched $inst
}
clear_wires [dict keys $touched]
global_route -end_incremental
detailed_route -output_drc [file join $report_dir power_drc.rpt] -verbose 1
puts "power: $changed cells changed, [dict size $touched] nets routed again"

# Repair to the ECO stage's margins on extracted wires, routing each round
set setup_margin [plan eco_setup_margin 45]
set hold_margin [plan eco_hold_margin 10]
repair_routed $setup_margin $hold_margin [file join $report_dir power_drc.rpt]

# Fill the rows again and settle the fill against the wires
filler_placement $fill_masters
global_connect
check_placement
detailed_route -output_drc [file join $report_dir power_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  set markers [mend_routing]
}
puts "power: $markers routing violations after the repair"

# Write the database before the last extraction, which drops the router's patches
save_stage

lassign [count_failures power [file join $report_dir power_after.rpt]] setup hold slews loads
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ni $fill_masters && (![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master)} {
    incr changed
  }
}
set channel [open $summary a]
puts $channel [format "%-8s %12.1f %12.1f %8d %8d %8d" after $setup $hold $slews $loads $changed]
close $channel
if {$setup < 0 || $hold < $hold_margin || $slews > 0 || $loads > 0 || $markers > 0} {
  puts "power: failures remain after the recovery, see $summary"
}
