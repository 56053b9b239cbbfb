# Power recovery on release 1.1's routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source $::env(FLOW_TRIAL_HOOKS)
load_clocked_stage
set block [ord::get_db_block]
set db [ord::get_db]
read_spef [file rootname $::env(FLOW_IN)].spef

# Read the constraints of every mode and hold slews 5% under the constraints' 250 ps
# limit, as the route stage does, since the sign-off's extraction at SS read slews up to
# 2.5% above this stage's in a build of it
proc read_constraints_with_margin {} {
  read_mode_constraints
  foreach mode {capture shift func} {
    set_mode $mode
    set_max_transition [expr {0.95 * 250}] [current_design]
  }
}
read_constraints_with_margin
set summary_lines {}

# Closure margins of release 1.0, in ps, and the guard that this stage keeps on top of
# them for the difference between its timing and the sign-off's. At the start this stage
# reads setup 16.7 ps below the sign-off (57.0 against 73.7 ps) and hold 0.5 ps above it
# (12.2 against 11.7 ps), so setup needs no guard.
set setup_margin 45.0
set hold_margin 10.0
set setup_guard 0.0
set hold_guard 3.0
set setup_target [expr {$setup_margin + $setup_guard}]
set hold_target [expr {$hold_margin + $hold_guard}]

# Worst setup and hold slack over the scenes, in ps
proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach {scene mode delay} $::timing_scenes {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$delay eq "max"} {
      set setup [expr {min($setup, $slack)}]
    } else {
      set hold [expr {min($hold, $slack)}]
    }
  }
  list $setup $hold
}

# Slew and load violations in every scene
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Keep the start design's places
set start_places [dict create]
set start_masters [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Legalize the stage's own new cells with every start cell locked in its place
proc legalize_new_cells {} {
  set block [ord::get_db_block]
  dict for {name status} $::start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $::start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Open an incremental global route on the design as routed, with release 1.1's layer
# adjustments
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Take the fill out, so that new cells find room; the fill goes back before routing
remove_fillers

lassign [worst_slacks] setup hold
lappend summary_lines [format "start                   setup %.1f ps, hold %.1f ps, %d slew and load" \
  $setup $hold [limit_violations]]
puts "power1: start, worst setup $setup ps, worst hold $hold ps"

# The hold buffers are those that hold repair added, by name
proc hold_buffers {} {
  set buffers {}
  foreach inst [get_cells hold*] {
    if {[regexp {^(BUF|HB)} [get_property $inst ref_name]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}
proc output_pin {inst} {
  get_pins -of_objects $inst -filter "direction == output"
}
proc input_pin {inst} {
  get_pins -of_objects $inst -filter "direction == input"
}

# Where the hold buffers of release 1.1 lead: a chain of them ends at a scan input, a data
# input of a register or macro, or elsewhere. The count goes to the summary.
set ends [dict create scan 0 data 0 macro 0 other 0]
foreach inst [hold_buffers] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [output_pin $inst]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set pin [get_property $load lib_pin_name]
    if {[string match hold* [get_full_name $cell]]} {
      continue
    } elseif {[regexp {^fake} $master]} {
      dict incr ends macro
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "SI"} {
      dict incr ends scan
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict incr ends data
    } else {
      dict incr ends other
    }
  }
}
lappend summary_lines [format "hold buffer chain ends  %d scan inputs, %d register data inputs, %d macro inputs, %d other" \
  [dict get $ends scan] [dict get $ends data] [dict get $ends macro] [dict get $ends other]]

# 1. Delay cells in place of hold buffers
# The choices for each buffer are the RVT delay cells no wider than it, longest delay first.
# The platform bars fractional drives from synthesis and repair; these cells are taken here
# only as hold delays, where a weak drive is what is wanted, and they load a single short net.
set delay_cells {}
foreach name {HB4xp67 HB3xp67 HB2xp67 HB1xp67} {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  lappend delay_cells [list [$master getWidth] ${name}_ASAP7_75t_R]
}
set choices [dict create]
foreach inst [hold_buffers] {
  set name [get_full_name $inst]
  set width [[[$block findInst $name] getMaster] getWidth]
  set list {}
  foreach entry $delay_cells {
    lassign $entry cell_width cell
    if {$cell_width <= $width} {
      lappend list $cell
    }
  }
  # The original cell is the last choice
  lappend list [get_property $inst ref_name]
  dict set choices $name $list
}
# Endpoints that miss the hold target in any scene, each with its slack and the nets of
# its path
proc failing_hold_paths {{target ""}} {
  if {$target eq ""} {
    set target $::hold_target
  }
  set failing [dict create]
  foreach {scene mode delay} $::timing_scenes {
    if {$delay ne "min"} {
      continue
    }
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set nets {}
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net]} {
          lappend nets [get_full_name $net]
        }
      }
      dict set failing "$scene [get_full_name [get_property $path endpoint]]" \
        [list [get_property $path slack] $nets]
    }
  }
  return $failing
}

# Nets of the paths that a change took below the hold target, or further below it, given
# the failing endpoints from before the change
proc newly_failing_hold_nets {before} {
  set nets [dict create]
  dict for {endpoint entry} [failing_hold_paths] {
    lassign $entry slack path_nets
    if {![dict exists $before $endpoint] || $slack < [lindex [dict get $before $endpoint] 0] - 0.1} {
      foreach net $path_nets {
        dict set nets $net 1
      }
    }
  }
  return $nets
}

# Take the first choice of every cell, then step back where a check fails
# Each cell has a list of cells to take, the one that saves most first and its own last.
# A cell whose output misses the setup target, or a pin of which breaks a slew or load
# limit, steps to its next choice. Each round steps every such cell at once, so a chain
# of changed cells settles in a few rounds. Returns how many cells keep a new choice.
proc failing_limit_pins {} {
  set pins [dict create]
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}
proc take_choices {choices label} {
  set hold_before [failing_hold_paths]
  set level [dict create]
  dict for {name list} $choices {
    dict set level $name 0
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $list 0]] 0]
  }
  for {set round 1} {$round <= 8} {incr round} {
    set limit_pins [failing_limit_pins]
    # Cells on the paths that a round has taken below the hold target step back too
    set hold_nets [newly_failing_hold_nets $hold_before]
    set stepped 0
    dict for {name list} $choices {
      set inst [get_cells $name]
      set fails 0
      foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack < $::setup_target} {
            set fails 1
          }
        }
        if {[dict exists $limit_pins [get_full_name $pin]]} {
          set fails 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [dict exists $hold_nets [get_full_name $net]]} {
          set fails 1
        }
      }
      if {$fails} {
        set next [expr {[dict get $level $name] + 1}]
        if {$next < [llength $list]} {
          dict set level $name $next
          replace_cell $inst [lindex [get_lib_cells */[lindex $list $next]] 0]
          incr stepped
        }
      }
    }
    puts "power1: $label round $round, $stepped cells stepped back"
    if {$stepped == 0} {
      break
    }
  }
  set kept 0
  dict for {name list} $choices {
    if {[dict get $level $name] < [llength $list] - 1} {
      incr kept
    }
  }
  return $kept
}
set swapped [take_choices $choices "delay cell"]
lassign [worst_slacks] setup hold
lappend summary_lines [format "delay cells             %d of %d hold buffers, setup %.1f ps, hold %.1f ps" \
  $swapped [dict size $choices] $setup $hold]
puts "power1: $swapped of [dict size $choices] hold buffers are delay cells, setup $setup ps, hold $hold ps"

# 2. Clock cells in LVT
# The clock network spends a quarter of the standard-cell power, and an SLVT clock cell
# spends about a fifth more internal energy than its LVT twin. The clock gates and the leaf
# buffers of every tree take LVT in place, all together, so that the branches of a tree
# slow alike, except those that would drive a clock pin over the slew limit below; then the
# other SLVT buffers of the phy_clk and hclk trees do. core_clk's
# trunk, H-tree and the buffers between them stay SLVT, since its insertion delay is the
# closest to the 350 ps limit (330 ps at SS in capture once its leaves are LVT). RVT gates
# and leaves took it to 366 ps, with 77 ps of skew, in a build of this stage. Each change is
# kept only if every scene keeps its setup target and at least 1 ps of hold slack over the
# margin (at the start this stage reads hold 0.5 ps above the sign-off, 12.2 against
# 11.7 ps). The delay cells come first, since they give the scan paths between neighbouring
# leaves the hold slack that a slower leaf takes.

# The clock network's cells: every cell between a clock port and the clock pins of the
# registers and macros, the clock controllers' muxes and gates among them
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending {}
  foreach port {core_clk phy_clk hclk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "power1: no clock port $port"
    }
    lappend pending [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]
          || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}
set clock_cells_all [clock_network_cells]
puts "power1: [dict size $clock_cells_all] cells on the clock network"
proc is_clock_cell {name master} {
  dict exists $::clock_cells_all $name
}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match clkbuf_leaf_* [$inst getName]] || [string match ICG* $master])
      && [string match *_SL $master]} {
    lappend clock_cells $inst
  }
}
# A slower leaf can take a few scan paths between neighbouring leaves below the hold
# slack that the step keeps. Each endpoint that falls below it gets a delay cell of its
# own, placed with every start cell locked, if there are at most 20 of them; else the
# flavour is not taken.
set hold_pads 0
proc pad_hold_endpoints {before limit} {
  set pins {}
  dict for {endpoint entry} [failing_hold_paths [expr {$::hold_margin + 1.0}]] {
    if {![dict exists $before $endpoint] || [lindex $entry 0] < [lindex [dict get $before $endpoint] 0] - 0.1} {
      lappend pins [lindex $endpoint 1]
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0 || [llength $pins] > $limit} {
    return 0
  }
  foreach pin $pins {
    incr ::hold_pads
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name power1_hold$::hold_pads -net_name power1_hold_net$::hold_pads
  }
  legalize_new_cells
  return [llength $pins]
}
# Move a group of clock cells to LVT in a trial, and keep it if the margins hold
# Returns the count of delay cells that the trial added, or -1 if it was taken back.
proc swap_clock_cell {inst master} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch false
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $touch
}
# The sign-off holds clock pins to 60 ps of slew at TT, and release 1.1 reads 56.6 ps there.
# At the clock pins this stage reads the slew at SS 1.43 to 1.48 times that at TT, so an
# LVT clock cell is kept only where every pin that it drives stays at 82 ps at SS.
set clock_slew_limit 82.0
proc clock_trial {cells label} {
  set before [failing_hold_paths]
  open_trial
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    swap_clock_cell $inst [string range $master 0 end-2]L
  }
  set reverted 0
  foreach inst $cells {
    set worst 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
          set slew [get_property $load slew_max]
          if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
          }
        }
      }
    }
    if {$worst > $::clock_slew_limit} {
      swap_clock_cell $inst [dict get $::start_masters [$inst getName]]
      incr reverted
    }
  }
  set ::clock_kept [expr {[llength $cells] - $reverted}]
  # The port budgets follow the trees' mean arrival, so the constraints are read again
  read_constraints_with_margin
  lassign [worst_slacks] setup hold
  set pads 0
  if {$setup >= $::setup_target && $hold < $::hold_margin + 1.0} {
    set pads [pad_hold_endpoints $before 20]
    lassign [worst_slacks] setup hold
  }
  puts "power1: $label, $::clock_kept of [llength $cells] in LVT, $pads delay cells, setup $setup ps, hold $hold ps"
  if {$setup >= $::setup_target && $hold >= $::hold_margin + 1.0} {
    close_trial 1
    return $pads
  }
  close_trial 0
  read_constraints_with_margin
  return -1
}

# The cells of the trees that a clock port drives
proc tree_cells {port} {
  set block [ord::get_db_block]
  set cells {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $::clock_cells_all [$inst getName]]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  lsort -unique $cells
}
set upper_cells {}
foreach port {phy_clk hclk} {
  foreach inst [tree_cells $port] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV).*_SL$} $master] && ![string match clkbuf_leaf_* [$inst getName]]} {
      lappend upper_cells $inst
    }
  }
}
set clock_pads 0
set pads [clock_trial $clock_cells "clock gates and leaf buffers"]
set leaves_kept [expr {$pads >= 0 ? $clock_kept : 0}]
incr clock_pads [expr {max($pads, 0)}]
set pads [clock_trial $upper_cells "phy_clk and hclk tree buffers"]
set upper_kept [expr {$pads >= 0 ? $clock_kept : 0}]
incr clock_pads [expr {max($pads, 0)}]
lassign [worst_slacks] setup hold
lappend summary_lines [format "clock cells in LVT      %d of %d clock gates and leaf buffers, %d of %d phy_clk and hclk tree buffers, %d delay cells added, setup %.1f ps, hold %.1f ps" \
  $leaves_kept [llength $clock_cells] $upper_kept [llength $upper_cells] $clock_pads $setup $hold]

# 3. Remove hold buffers that no hold check needs
# A buffer goes when the hold slack behind it, less its own delay, still meets the
# target in every scene. Buffers in a chain share their checks, so each round takes at
# most one buffer of a chain, and the slack is timed again before the next.
proc driver_inst {inst} {
  set net [get_nets -of_objects [input_pin $inst]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    return ""
  }
  get_cells -of_objects $driver
}
# The arrival that the loads of a buffer lose when it goes, from its driver's output to
# the earliest load, as if the new wire had no delay
proc arrival_gain {inst} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [input_pin $inst]] -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [output_pin $inst]] -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    return ""
  }
  set gain 0.0
  foreach edge {rise fall} {
    set early [get_property $driver arrival_min_$edge]
    if {$early eq ""} {
      return ""
    }
    foreach load $loads {
      set late [get_property $load arrival_min_$edge]
      if {$late eq ""} {
        return ""
      }
      set gain [expr {max($gain, $late - $early)}]
    }
  }
  return $gain
}
# The chain of a buffer is named by the first cell ahead of it that has more than one
# input: the walk goes through other hold buffers, buffers and inverters, so that two
# buffers on either side of the inverter behind a scan flop's QN share a chain.
proc chain_head {inst} {
  set head $inst
  while {[set up [driver_inst $head]] ne ""} {
    if {[llength [get_pins -of_objects $up -filter "direction == input"]] != 1 \
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $up ref_name]]} {
      return [get_full_name $up]
    }
    set head $up
  }
  get_full_name $head
}
set removed {}
set touched [dict create]

# Each round removes its picks in a trial. Where a path then misses the hold target,
# because two picks of different chains lie on it, the trial is taken back, the picks
# on the nets of the failing paths wait for the next round, and the others go again.
set max_rounds [expr {[info exists ::env(POWER1_ROUNDS)] ? $::env(POWER1_ROUNDS) : 12}]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set picks [dict create]
  foreach inst [hold_buffers] {
    set slack [get_property [output_pin $inst] slack_min]
    set delay [arrival_gain $inst]
    if {$delay eq "" || $slack > 1e6 || $slack - $delay < $::hold_target} {
      continue
    }
    set chain [chain_head $inst]
    if {![dict exists $picks $chain] || [lindex [dict get $picks $chain] 1] > $delay} {
      dict set picks $chain [list [get_full_name $inst] $delay $slack]
    }
  }
  set candidates [dict create]
  dict for {chain pick} $picks {
    lassign $pick name delay slack
    set inst [get_cells $name]
    set nets [lmap pin [list [input_pin $inst] [output_pin $inst]] {get_full_name [get_nets -of_objects $pin]}]
    dict set candidates $name [list [get_property $inst ref_name] $delay $slack $nets]
  }
  set kept 0
  for {set trial 1} {$trial <= 6 && [dict size $candidates] > 0} {incr trial} {
    # remove_buffers strips every buffer when it gets no name, so it gets a checked list
    set names [dict keys $candidates]
    if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
      error "power1: the picks of round $round are not all cells of the design"
    }
    # A trial fails on an endpoint that it takes below the hold target. Endpoints that
    # were below it before, which no pick reaches, are no reason.
    set before [failing_hold_paths]
    open_trial
    remove_buffers [get_cells $names]
    set failing [newly_failing_hold_nets $before]
    lassign [worst_slacks] setup hold
    if {[dict size $failing] == 0} {
      close_trial 1
      dict for {name entry} $candidates {
        lassign $entry cell delay slack nets
        foreach net $nets {
          dict set touched $net 1
        }
        lappend removed [list $name $cell [dict get $start_masters $name] [format %.1f $delay] [format %.1f $slack]]
      }
      set kept [llength $names]
      break
    }
    close_trial 0
    set waiting 0
    dict for {name entry} $candidates {
      foreach net [lindex $entry 3] {
        if {[dict exists $failing $net]} {
          dict unset candidates $name
          incr waiting
          break
        }
      }
    }
    puts "power1: removal round $round, trial $trial: hold $hold ps, $waiting picks wait"
    if {$waiting == 0} {
      error "power1: hold misses its target after removal, on no net of a pick"
    }
  }
  lassign [worst_slacks] setup hold
  puts "power1: removal round $round, $kept hold buffers removed, setup $setup ps, hold $hold ps"
  if {$kept == 0} {
    break
  }
}
lassign [worst_slacks] setup hold
lappend summary_lines [format "hold buffers removed    %d, setup %.1f ps, hold %.1f ps" \
  [llength $removed] $setup $hold]

if {[info exists ::env(POWER1_STOP)] && $::env(POWER1_STOP) eq "hold"} {
  foreach {scene mode delay} $::timing_scenes {
    if {$delay eq "min"} {
      report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock -fields {capacitance slew} >> [file join $report_dir power1_debug.rpt]
    }
  }
  save_stage
  exit
}

# 4. Smaller sizes and higher thresholds off the critical paths
# The layout tool's power recovery (repair_timing -recover_power) changed no cell of this
# design, whatever its options, so the stage sizes cells itself. Each logic cell outside
# the clock network, the test controls' trees and the registers may take a smaller drive of the same function and
# no wider footprint, in RVT, then its own size in RVT, then LVT, and keeps the first that
# holds its output to the setup target. Inverters of drive 1 may take the fractional
# drives of their footprint, which the platform bars from synthesis and repair; the
# stage takes them only where the load is light enough for the slew limit and slack allows.
# A slower cell only adds to the hold slack behind it; cells on paths that fall below the
# hold target step back all the same.
set size_pattern {^(.*?)x(\d*(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$}
proc drive_value {text} {
  expr {[string map {p .} $text] + 0.0}
}
# The test controls' trees: every cell whose output is constant while test_mode and scan_en
# are held, as every mode's case analysis holds them. The timer gives their nets no slew,
# while the sign-off holds their pins to the slew limit, so they keep their cells.
proc constant_cells {ports} {
  set block [ord::get_db_block]
  set constant_nets [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "power1: no test control port $port"
    }
    dict set constant_nets [[$bterm getNet] getName] 1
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
  return $cells
}
set test_control_cells [constant_cells {test_mode scan_en}]
puts "power1: [dict size $test_control_cells] cells on the test controls' trees keep their cells"

# RVT masters of each function by drive, with their widths
set sizes_of [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $size_pattern [$master getName] -> function drive fixed flavour]
        && $drive ne "" && $flavour eq "R"} {
      dict lappend sizes_of $function$fixed [list [drive_value $drive] [$master getName] [$master getWidth] $drive]
    }
  }
}
set choices [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [is_clock_cell $name $master]
      || [dict exists $test_control_cells $name]
      || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG|HB|TAP|FILL|DECAP)} $master] || [string match hold* $name]} {
    continue
  }
  if {![regexp $size_pattern $master -> function drive fixed flavour] || $drive eq ""} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set list {}
  # Smaller drives, the smallest first
  set sizes {}
  if {[dict exists $sizes_of $function$fixed]} {
    foreach entry [dict get $sizes_of $function$fixed] {
      lassign $entry value other other_width other_drive
      if {$value < [drive_value $drive] && $other_width <= $width
          && ([string first p $other_drive] < 0 || $function eq "INV")} {
        lappend sizes [list $value $other]
      }
    }
  }
  foreach entry [lsort -real -index 0 $sizes] {
    lappend list [lindex $entry 1]
  }
  if {$flavour ne "R"} {
    lappend list ${function}x${drive}${fixed}_ASAP7_75t_R
    if {$flavour eq "SL"} {
      lappend list ${function}x${drive}${fixed}_ASAP7_75t_L
    }
  }
  if {[llength $list]} {
    dict set choices $name [lappend list $master]
  }
}
puts "power1: [dict size $choices] cells may take a smaller size or a higher threshold"
set sized [take_choices $choices size]
lassign [worst_slacks] setup hold
lappend summary_lines [format "sizes and thresholds    %d of %d cells, setup %.1f ps, hold %.1f ps" \
  $sized [dict size $choices] $setup $hold]
puts "power1: $sized of [dict size $choices] cells take a smaller size or a higher threshold, setup $setup ps, hold $hold ps"

if {[info exists ::env(POWER1_STOP)] && $::env(POWER1_STOP) eq "recover"} {
  save_stage
  exit
}

# Signal nets of a cell
proc routed_net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}
# 5. Fill and route again
# Every signal net of a cell that took another size or a delay cell, or that went, is
# routed again, since their pins differ in shape. A swap of threshold keeps the routes.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    if {[[$inst getMaster] getType] eq "CORE"} {
      foreach net [routed_net_names $inst] {
        dict set touched $net 1
      }
    }
    continue
  }
  if {[dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed_cells
  # A cell of another threshold has the same layout and pins, so its nets stay routed
  regexp {^(.*)_ASAP7_75t_\w+$} [dict get $start_masters $name] -> old_base
  regexp {^(.*)_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> new_base
  if {$old_base eq $new_base} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
filler_placement $fill_masters
global_connect
check_placement
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $report_dir power1_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set violations [mend_routing]
}
puts "power1: $changed_cells cells changed, $rerouted nets rerouted, $violations routing violations"

# Count what fails on the extracted wires
proc extracted_failures {name} {
  set spef [file rootname $::env(FLOW_ODB)].spef
  extract_parasitics
  write_spef $spef
  read_spef $spef
  read_constraints_with_margin
  lassign [report_clock_slack [file join $::report_dir $name.rpt] $name] setup hold
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
    $name $setup $hold $slews $loads]
  list $setup $hold $slews $loads
}
lassign [extracted_failures power1_routed] setup hold slews loads
lappend summary_lines [format "routed, before repair   setup %.1f ps, hold %.1f ps, %d slew, %d load" \
  $setup $hold $slews $loads]

# 6. Take back the changes that break a limit on the routed wires
# A changed cell that drives a net over its slew or load limit gets its start cell back,
# in its own place, with the fill taken out around it, and its nets are routed again.
set restored 0
for {set round 1} {$round <= 2 && ($slews > 0 || $loads > 0)} {incr round} {
  set drivers [dict create]
  foreach name [dict keys [failing_limit_pins]] {
    if {[string first / $name] >= 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $driver]
      if {$inst ne "NULL" && [dict exists $start_masters [$inst getName]]
          && [dict get $start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set nets {}
  dict for {name inst} $drivers {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch false
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $start_masters $name]] 0]
    $inst setDoNotTouch $touch
    lappend nets {*}[routed_net_names $inst]
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir power1_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    set violations [mend_routing]
  }
  incr restored [dict size $drivers]
  lassign [extracted_failures power1_restored] setup hold slews loads
  puts "power1: restore round $round, [dict size $drivers] cells back to their start cell"
}
lappend summary_lines [format "start cells restored    %d, setup %.1f ps, hold %.1f ps, %d slew, %d load" \
  $restored $setup $hold $slews $loads]

# 7. Delay cells where hold on the routed wires falls below the margin
# The routes of the changed nets can take a few endpoints below the hold slack that the
# stage keeps. As in the clock step, each gets a delay cell of its own, if there are at
# most 50 of them, and the new nets are routed.
set routed_pads 0
if {$hold < $hold_margin + 1.0} {
  remove_fillers
  global_route -start_incremental
  set routed_pads [pad_hold_endpoints [dict create] 50]
  filler_placement $fill_masters
  global_connect
  check_placement
  global_route -end_incremental
  if {$routed_pads > 0} {
    detailed_route -output_drc [file join $report_dir power1_drc.rpt] -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      set violations [mend_routing]
    }
    lassign [extracted_failures power1_padded] setup hold slews loads
  }
}
lappend summary_lines [format "routed delay cells      %d, setup %.1f ps, hold %.1f ps, %d slew, %d load" \
  $routed_pads $setup $hold $slews $loads]

# 8. Repair what the extracted wires still miss, with new cells only
# Every start cell is dont_touch here, so the repair adds cells of its own and leaves the
# sizes chosen above.
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $loads > 0 || $violations > 0} {
  set start_cells {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend start_cells $inst
      $inst setDoNotTouch true
    }
  }
  # Locked as well, so that legalization moves only the repair's own cells
  set start_status [dict create]
  foreach inst $start_cells {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  remove_fillers
  if {$hold < $hold_margin} {
    repair_routed $setup_margin $hold_margin [file join $report_dir power1_repair_drc.rpt]
  } else {
    repair_routed_without_hold $setup_margin [file join $report_dir power1_repair_drc.rpt]
  }
  foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc [file join $report_dir power1_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    set violations [mend_routing]
  }
  foreach inst $start_cells {
    $inst setDoNotTouch false
  }
}

# Check that no start cell moved, and that only the listed buffers went
set moved {}
set missing {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } elseif {[$inst getLocation] ne $place} {
    lappend moved $name
  }
}
set listed [lsort [lmap entry $removed {lindex $entry 0}]]
if {[lsort $missing] ne $listed} {
  error "power1: [llength $missing] start cells are gone, but the stage removed [llength $listed]"
}
if {[llength $moved] > 0} {
  error "power1: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# Count the changes by kind: a delay cell in place of a buffer, another threshold of the
# same cell, or another size
set counts [dict create added 0 delay_cell 0 threshold 0 size 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    dict incr counts added
    continue
  }
  set old [dict get $start_masters $name]
  if {$old eq $master} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_(\w+)$} $old -> old_base old_flavour
  regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour
  if {[string match HB* $base] && ![string match HB* $old_base]} {
    dict incr counts delay_cell
  } elseif {$base eq $old_base} {
    dict incr counts threshold
  } else {
    dict incr counts size
  }
}

# Write the database before the last extraction, which drops the router's patches
set antennas [check_antennas -report_file [file join $report_dir power1_antenna.rpt]]
global_connect
save_stage
lassign [extracted_failures power1_final] setup hold slews loads

# Write the removed buffers and the summary
set channel [open [file join $report_dir power1_removed.txt] w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry \t]
}
close $channel
lappend summary_lines \
  [format "delay cells             %d" [dict get $counts delay_cell]] \
  [format "threshold swaps         %d" [dict get $counts threshold]] \
  [format "smaller sizes           %d" [dict get $counts size]] \
  [format "cells removed           %d" [llength $removed]] \
  [format "cells added             %d" [dict get $counts added]] \
  [format "cells moved             %d" [llength $moved]] \
  [format "nets rerouted           %d" $rerouted] \
  [format "routing violations      %d" $violations] \
  [format "antenna violations      %d" $antennas] \
  [format "final                   setup %.1f ps, hold %.1f ps, %d slew, %d load" $setup $hold $slews $loads]
set channel [open [file join $report_dir power1_summary.rpt] w]
puts $channel [join $summary_lines \n]
close $channel
foreach line $summary_lines {
  puts "power1: $line"
}
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $loads > 0 || $violations > 0 || $antennas > 0} {
  error "power1: the stage misses its margins or leaves violations, see [file join $report_dir power1_summary.rpt]"
}
