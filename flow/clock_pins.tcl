# Clock-pin slew on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] routed_edits.tcl]
load_clocked_stage
set block [ord::get_db_block]

# Find the leaves and gates that drive a clock pin over the plan's limit
# The ECO stage gives an LVT clock cell its SLVT twin, but an SLVT cell with long wires or many
# registers can still leave its pins over the sign-off's 60 ps at TT. The sign-off reads about
# 0.68 times this extraction's slew at SS on such pins. The macros' clock pins read far higher
# here than in the sign-off, which holds them within its limit, so they are left out.
set limit [plan clock_pin_upsize_slew 0]
set ladders {
  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}
set spef [file rootname $::env(FLOW_ODB)].spef
extract_parasitics
write_spef $spef
read_spef $spef
set drivers [dict create]
if {$limit > 0} {
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$owner ne "NULL" && [[$owner getMaster] isBlock]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
        dict set drivers $name $slew
      }
    }
  }
}

# Find the clock gates in front of the latest sinks of core_clk
# Capture pulses core_clk through the OCC, about 29 ps behind func, and its insertion is held to
# 350 ps like func's. A plan may limit the arrival at core_clk's register clock pins in func at SS,
# read as the clock check reads it, and each gate or leaf in front of a later pin takes two sizes
# more, since a gate's delay falls with its drive.
proc rising_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene func_ss -digits 4 $pin
  }
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}
set late_limit [plan clock_late_limit 0]
set late_drivers [dict create]
if {$late_limit > 0} {
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$owner eq "NULL" || [[$owner getMaster] isBlock]} {
      continue
    }
    set arrival [rising_arrival $pin]
    if {$arrival eq "" || $arrival <= $late_limit} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $late_drivers $name] || [dict get $late_drivers $name] < $arrival} {
        dict set late_drivers $name $arrival
      }
    }
  }
}

# Give each such cell the next SLVT size, or two sizes more where it is late, with the fill out so
# that it finds room
set summary [file join $report_dir clock_pins.rpt]
set channel [open $summary w]
puts $channel [format "%-44s %-22s %-22s %10s" cell from to "slew or arrival (ps)"]
set starts [dict create]
foreach inst [$block getInsts] {
  dict set starts [$inst getName] [$inst getLocation]
}
set resized {}
set steps [dict create]
dict for {name slew} $drivers {
  dict set steps $name 1
}
dict for {name arrival} $late_drivers {
  dict set steps $name 2
  if {![dict exists $drivers $name]} {
    dict set drivers $name $arrival
  }
}
if {[dict size $drivers] > 0} {
  global_route -start_incremental
  remove_fillers
}
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL twin
  set bigger ""
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $twin]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      set bigger [lindex $ladder [expr {min($index + [dict get $steps $name], [llength $ladder] - 1)}]]
    }
  }
  if {$bigger eq ""} {
    puts $channel [format "%-44s %-22s %-22s %10.1f" $name $master "no larger size" $slew]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  puts $channel [format "%-44s %-22s %-22s %10.1f" $name $master $bigger $slew]
  lappend resized $inst
}
close $channel
puts "clock_pins: [llength $resized] clock cells resized for a clock-pin slew over $limit ps or a core_clk arrival over $late_limit ps"

if {[llength $resized] == 0} {
  # Pass the routed database on unchanged
  file copy -force $::env(FLOW_IN) $::env(FLOW_ODB)
  file copy -force [file rootname $::env(FLOW_IN)].def $::env(FLOW_DEF)
  foreach path [list $::env(FLOW_ODB) $::env(FLOW_DEF)] {
    file mtime $path [clock seconds]
  }
  exit 0
}

# Legalize, then route again the nets of every cell that changed or moved
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst ni $resized && [dict exists $starts $name] && [dict get $starts $name] eq [$inst getLocation]} {
    continue
  }
  add_signal_nets touched $inst
}
filler_placement $fill_masters
global_connect
check_placement
clear_wires [dict keys $touched]
global_route -end_incremental
detailed_route -output_drc [file join $report_dir clock_pins_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  set markers [mend_routing]
}
puts "clock_pins: [dict size $touched] nets routed again, $markers routing violations"

# Write the database before the last extraction, which drops the router's patches
save_stage

lassign [count_failures clock_pins [file join $report_dir clock_pins_timing.rpt]] setup hold slews loads
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0 || $markers > 0} {
  puts "clock_pins: failures remain, see [file join $report_dir clock_pins_timing.rpt]"
}
