# Clock tree check

# Settings come from the environment, one mode and corner a session
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set report $::env(CLOCK_REPORT)
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set limited_modes {func capture}
set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
  error "check_clocks: corner $corner is not ss, tt or ff"
}
puts "check_clocks: $mode at $corner on $layout"

# Read the technology, cells and macros
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28}
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}
set kit_corner [dict get $corner_names $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % $vt @ $kit_corner] $group]]
  }
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}

# Load the layout and the mode's constraints, as timed behind a built tree
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_sdc [file join constraints $mode.sdc]
set_propagated_clock [all_clocks]

# Take extracted parasitics where given, else estimate them from the placement
# with clock wires priced on M5, as the clock tree stage does
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Make one clock pin late where asked, by raising the delay of the wire that feeds it
proc rising_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "check_clocks: no rising arrival at [get_full_name $pin]"
  }
  return $late
}
if {[info exists ::env(CLOCK_LATE_PIN)] && $::env(CLOCK_LATE_PIN) ne ""} {
  source $::env(CLOCK_HOOKS)
  set late_pin [get_pins $::env(CLOCK_LATE_PIN)]
  set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
  if {[llength $late_pin] != 1 || [llength $late_driver] != 1} {
    error "check_clocks: $::env(CLOCK_LATE_PIN) is not one pin with one driver"
  }
  set wire_delay [expr {[rising_arrival $late_pin] - [rising_arrival $late_driver]}]
  set_wire_delay $late_driver $late_pin [expr {$wire_delay + $::env(CLOCK_LATE_PS)}]
  puts [format "check_clocks: %s made %.1f ps late, on its wire from %s of %.1f ps" [get_full_name $late_pin] \
    $::env(CLOCK_LATE_PS) [get_full_name $late_driver] $wire_delay]
}

# Collect the sinks of every clock with their late rising arrival: register clock pins
# and the clock pins of macros. Clock gates are no sinks. The clock controllers' own
# registers run on a buffer of their own ahead of the tree, with no data path to the
# domain's registers, and are left out too.
set controller_pattern {u_occ_*}
set side [expr {$corner eq "ff" ? "min" : "max"}]
set candidates [all_registers -clock_pins -edge_triggered]
proc is_macro {inst} {
  expr {[get_property $inst ref_name] in $::macro_masters}
}
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend candidates $pin
      }
    }
  }
}
set sinks_of {}
set seen {}
foreach pin $candidates {
  set pin_name [get_full_name $pin]
  if {[dict exists $seen $pin_name]} {
    continue
  }
  dict set seen $pin_name 1
  set inst [get_property $pin instance]
  if {[string match $controller_pattern [get_full_name $inst]]} {
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set macro [is_macro $inst]
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict lappend sinks_of $clock [list $late $pin_name $macro]
  }
}

set failures {}
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks_of $name]} {
    puts "check_clocks: $name reaches no register in $mode"
    continue
  }
  set arrivals [dict get $sinks_of $name]
  set macros 0
  foreach entry $arrivals {
    incr macros [lindex $entry 2]
  }
  if {[llength $arrivals] == 0} {
    puts "check_clocks: $name reaches no register in $mode"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first_pin
  lassign [lindex $arrivals end] latest last_pin
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Time the clock's own paths, setup at SS and TT and hold at FF
  set worst [find_timing_paths -path_group $name -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    lappend failures "$name has no $side path in $mode"
    set wns NaN
  } else {
    set wns [get_property [lindex $worst 0] slack]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }

  set line [format "%-8s %-3s %-9s %6d %4d %8.1f %8.1f %8.1f %7.1f %-6s %9.1f %10.1f" $mode $corner $name \
    [llength $arrivals] $macros $earliest $mean $latest $skew [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
  lappend lines $line
  puts "check_clocks: $line"
  puts "check_clocks:   earliest $first_pin, latest $last_pin"

  # Hold func and capture to the limits
  if {$mode ni $limited_modes} {
    continue
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s %s %s skew %.1f ps over %.1f ps" $mode $corner $name $skew $max_skew]
  }
  if {$latest > $max_insertion} {
    lappend failures [format "%s %s %s insertion %.1f ps over %.1f ps" $mode $corner $name $latest $max_insertion]
  }
}
if {[llength $lines] == 0} {
  lappend failures "no clock of $mode reaches a register"
}

# Append the figures and the verdict to the report
set channel_id [open $report a]
puts $channel_id "# $mode at $corner, parasitics $parasitics, limits $max_skew ps skew and $max_insertion ps insertion"
foreach line $lines {
  puts $channel_id $line
}
foreach failure $failures {
  puts $channel_id "FAIL $failure"
}
close $channel_id
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_clocks: FAIL $failure"
  }
  error "check_clocks: [llength $failures] failures in $mode at $corner"
}
puts "check_clocks: $mode at $corner PASS"
