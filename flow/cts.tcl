# Clock trees

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_HOOKS)
load_stage
set_routing_layers -signal M2-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires at M5's resistance, about 19 ohm/um against the platform's
# clock default of 51, because the trees are routed on the upper layers
set_wire_rc -clock -layer M5

set clock_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
# A plan may give the leaf buffers and the functional clock gates another threshold class
set leaf_buffers [plan leaf_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [micron $x] [micron $y]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find each clock's root, the mux at the end of its controller
set root_of {}
foreach clock {core_clk phy_clk hclk} {
  foreach iterm [loads_of [$block findNet $clock]] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      dict set root_of $clock [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {![dict exists $root_of $clock]} {
    error "cts: no clock mux is driven by $clock"
  }
}

# Swap the clock controllers' cells and every clock gate to SLVT
# The RTL places them as RVT cells, and the controller path fits its share of the insertion
# budget only in SLVT.
# The walk follows cells with an output Y or GCLK from the clock ports, and stops at registers and macros.
set controller_cells {}
set pending {}
foreach port {core_clk phy_clk hclk scan_clk} {
  lappend pending [$block findNet $port]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$inst isBlock] || [dict exists $controller_cells [$inst getName]]} {
      continue
    }
    dict set controller_cells [$inst getName] $inst
    lappend pending [$output getNet]
  }
}
set swapped 0
dict for {name inst} $controller_cells {
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master_name _ASAP7_75t_SL slvt_name]} {
    $inst swapMaster [$db findMaster $slvt_name]
    incr swapped
  }
}
puts "cts: $swapped clock controller cells and gates swapped to SLVT"

# Walk a clock net down to its sinks, through clock gates. Each sink is
# {iterm x y gate}, where gate is the clock gate in front of it or empty.
proc sinks_below {net gate} {
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet] $inst]
    } else {
      lappend sinks [list $iterm {*}[pin_xy $iterm] $gate]
    }
  }
  return $sinks
}

# Give the span of the middle 98 % of the sinks in each axis, so that a few
# outlying registers do not stretch the H-tree. A plan may trim another share.
proc sink_box {sinks} {
  set count [llength $sinks]
  set low [expr {int([plan tree_trim 0.01] * $count)}]
  set high [expr {$count - 1 - $low}]
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Key of the H-tree tap that serves a point: one quadrant digit per level
proc tap_key {x y box order} {
  lassign $box x0 y0 x1 y1
  set key {}
  for {set level 0} {$level < $order} {incr level} {
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    set quadrant [expr {($x >= $xm) + 2 * ($y >= $ym)}]
    append key $quadrant
    if {$x >= $xm} {set x0 $xm} else {set x1 $xm}
    if {$y >= $ym} {set y0 $ym} else {set y1 $ym}
  }
  return $key
}

proc quadrant_box {box quadrant} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  if {$quadrant % 2} {set x0 $xm} else {set x1 $xm}
  if {$quadrant / 2} {set y0 $ym} else {set y1 $ym}
  list $x0 $y0 $x1 $y1
}

# Add a clock buffer at x y, fed from net, and move the loads to its output
proc add_buffer {name master x y net loads} {
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_buffers $inst
  lappend ::tree_nets $output
  return $output
}

# Build one level of the H-tree below net. Its buffer at the box centre drives the
# four quadrant buffers through one H-shaped net, and the last level's buffers are the taps.
proc build_level {prefix net box order taps tap_nets_var} {
  upvar $tap_nets_var tap_nets
  set level [string length $prefix]
  set quadrant_nets {}
  foreach quadrant {0 1 2 3} {
    set key $prefix$quadrant
    if {[llength [dict filter $taps key $key*]] == 0} {
      continue
    }
    set quadrant [quadrant_box $box $quadrant]
    lassign $quadrant x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set tap_net [add_buffer ${::domain}_h${key} $::clock_buffer $x $y $net {}]
    if {$level + 1 < $order} {
      build_level $key $tap_net $quadrant $order $taps tap_nets
    } else {
      dict set tap_nets $key $tap_net
    }
  }
}

# Split sinks into compact clusters of at most size: rows by y, then runs by x
proc clusters {sinks size} {
  set count [llength $sinks]
  set wanted [expr {($count + $size - 1) / $size}]
  set rows [expr {max(1, int(round(sqrt($wanted))))}]
  set per_row [expr {($count + $rows - 1) / $rows}]
  set sorted [lsort -real -index 2 $sinks]
  set result {}
  for {set first 0} {$first < $count} {incr first $per_row} {
    set row [lsort -real -index 1 [lrange $sorted $first [expr {$first + $per_row - 1}]]]
    set pieces [expr {([llength $row] + $size - 1) / $size}]
    set per_piece [expr {([llength $row] + $pieces - 1) / $pieces}]
    for {set start 0} {$start < [llength $row]} {incr start $per_piece} {
      lappend result [lrange $row $start [expr {$start + $per_piece - 1}]]
    }
  }
  return $result
}

# Trunks and H-trees of the fast clocks
# Each clock runs from its controller on a buffered trunk to the centre of its own sinks,
# where an H-tree spans those sinks. A tap serves about 1,000 sinks at most, so the
# order is two when four taps would each serve more.
set trunk_step 100.0
set tap_load 1000
set tree_buffers {}
set tree_nets {}
set tap_nets {}
set macro_pins {}
set tree_plan {}
set gate_cluster [plan gate_cluster 20]
set gate_master [$db findMaster [plan gate_master ICGx2_ASAP7_75t_SL]]
set gate_copies 0
foreach domain {core_clk phy_clk} {
  set root [dict get $root_of $domain]
  set sinks [sinks_below $root {}]
  set box [sink_box $sinks]
  set order [expr {[llength $sinks] > 4 * $tap_load ? 2 : 1}]
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]

  # Sort the sinks by tap, taking clock gates apart by the taps of their registers
  set taps {}
  set gate_groups {}
  foreach sink $sinks {
    lassign $sink iterm x y gate
    set key [tap_key $x $y $box $order]
    if {$gate ne ""} {
      dict lappend gate_groups [$gate getName] $key $sink
    } elseif {[[$iterm getInst] isBlock]} {
      lappend macro_pins [list $domain $iterm]
      $iterm disconnect
    } else {
      dict lappend taps $key $iterm
    }
  }

  # Give a clock gate one copy for each cluster of its registers under a tap, each
  # copy at the centre of its cluster. A copy then drives its registers as a leaf of the
  # tree, so gated registers get no deeper tree of their own than the free ones.
  dict for {gate_name groups} $gate_groups {
    set gate [$block findInst $gate_name]
    set by_key {}
    foreach {key sink} $groups {
      dict lappend by_key $key $sink
    }
    set copy 0
    dict for {key group} $by_key {
      foreach cluster [clusters $group $gate_cluster] {
        if {$copy == 0} {
          set inst $gate
          $inst swapMaster $gate_master
          set gated_net [[$gate findITerm GCLK] getNet]
        } else {
          set inst [odb::dbInst_create $block $gate_master ${gate_name}_copy$copy]
          foreach pin {ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set gated_net [odb::dbNet_create $block ${gate_name}_copy${copy}_net]
          $gated_net setSigType CLOCK
          [$inst findITerm GCLK] connect $gated_net
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $cluster {
          lassign $sink iterm x y
          if {$copy > 0} {
            $iterm disconnect
            $iterm connect $gated_net
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $cluster]
        $inst setLocation [expr {int($sum_x / $count * $dbu)}] [expr {int($sum_y / $count * $dbu)}]
        $inst setPlacementStatus PLACED
        dict lappend taps $key [$inst findITerm CLK]
        incr copy
      }
    }
    incr gate_copies [expr {$copy - 1}]
  }

  # Run the trunk east along the south side, then north to the centre. Its first
  # buffer stands beside the controller's mux, which is too weak for a long wire.
  set driver [[$root getFirstOutput] getInst]
  lassign [pin_xy [$driver findITerm Y]] start_x start_y
  set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
  set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $root
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set east [expr {min($along, abs($centre_x - $start_x))}]
    set x [expr {$start_x + ($centre_x >= $start_x ? $east : -$east)}]
    set y [expr {$start_y + ($centre_y >= $start_y ? 1 : -1) * ($along - $east)}]
    set net [add_buffer ${domain}_trunk$step $clock_buffer $x $y $net {}]
  }

  # Build the H-tree and move each tap's loads onto it
  set nets_of_taps {}
  build_level {} $net $box $order $taps nets_of_taps
  dict for {key loads} $taps {
    set tap_net [dict get $nets_of_taps $key]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
  }
  lappend tree_plan [format "%-8s %5d sinks  box %.1f %.1f %.1f %.1f um  order %d  %d taps  trunk %.1f um in %d buffers" \
    $domain [llength $sinks] $x0 $y0 $x1 $y1 $order [dict size $taps] $length [expr {$steps + 1}]]
  puts "cts: [lindex $tree_plan end]"
}
puts "cts: $gate_copies clock gate copies added"

# Give each clock controller's own registers a buffer of their own on the clock port
# The controller clocks its mode, pulse and synchronizer registers from the functional
# clock ahead of its mux. A buffer at their centre drives them, so that no register
# hangs on the port, and the port still drives the mux and the pulse gate directly.
set controller_lines {}
foreach domain {core_clk phy_clk} {
  set port_net [$block findNet $domain]
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [loads_of $port_net] {
    set inst [$iterm getInst]
    if {[$inst findITerm Y] ne "NULL" || [is_gate $inst]} {
      continue
    }
    lappend registers $iterm
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $registers] == 0} {
    error "cts: no controller register hangs on $domain"
  }
  set count [llength $registers]
  add_buffer ${domain}_controller [$db findMaster BUFx4_ASAP7_75t_SL] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $port_net $registers
  # The net is short and local, so it takes no trunk rule
  set tree_nets [lrange $tree_nets 0 end-1]
  lappend controller_lines [format "%-8s %d controller registers on their own buffer" $domain $count]
  puts "cts: [lindex $controller_lines end]"
}

# Legalize the trunk, H-tree and clock gate cells, then hold them in place
detailed_placement
foreach inst $tree_buffers {
  set_dont_touch [$inst getName]
}

# Route the trunks and H-trees on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $tree_nets [lmap domain {core_clk phy_clk} {dict get $root_of $domain}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_layers [$net getName] M6-M7
}

# Build the local trees below the taps and the clock gates, and the stock tree of hclk
set_cts_config -buf_list $leaf_buffers
set build_nets [lmap net [concat $tap_nets [list [dict get $root_of hclk]]] {$net getName}]
clock_tree_synthesis -clk_nets $build_nets -buf_list $leaf_buffers

# Hang each macro clock pin on the nearest leaf of its own tree
# The tree builder would give the macros a tree of their own, which reaches them well
# before their registers, so they join the register tree after it is built. A macro away
# from every leaf gets a buffer of its own beside the pin, fed from the net above the
# nearest leaf, and from the net above the tap when it lies further than the longest
# leaf wire. The earlier feed makes up for the long wire, which stays off the registers.
proc leaf_drivers {net} {
  set drivers {}
  set has_register 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[is_gate $inst]} {
      continue
    } elseif {$output ne "NULL"} {
      lappend drivers {*}[leaf_drivers [$output getNet]]
    } else {
      set has_register 1
    }
  }
  if {$has_register} {
    lappend drivers $net
  }
  return $drivers
}
set leaves {}
foreach net $tap_nets {
  set domain [expr {[string match core_clk_* [[[$net getFirstOutput] getInst] getName]] ? "core_clk" : "phy_clk"}]
  foreach leaf [leaf_drivers $net] {
    dict lappend leaves $domain [list $leaf {*}[pin_xy [$leaf getFirstOutput]] $net]
  }
}
set macro_reach 15.0
set leaf_reach 40.0
foreach entry $macro_pins {
  lassign $entry domain iterm
  lassign [pin_xy $iterm] x y
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf leaf_net leaf_x leaf_y tap_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_tap $tap_net
      set best_distance $distance
    }
  }
  set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$best_distance <= $macro_reach} {
    $iterm connect $best
    puts [format "cts: %s on %s, %.1f um away" $label [$best getName] $best_distance]
    continue
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  if {$best_distance <= $leaf_reach} {
    set feed [[$leaf_driver findITerm A] getNet]
  } else {
    set feed [[[[$best_tap getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer_name [string map {/ _ \\ {} [ _ ] _ . _} $label]_clock
  set output [add_buffer $buffer_name [$leaf_driver getMaster] $x $y $feed {}]
  $iterm connect $output
  puts [format "cts: %s on its own buffer, fed from %s %.1f um away" $label [$feed getName] $best_distance]
}
detailed_placement
global_connect

# Balance the branches of each fast tree in func at SS
# The local trees below separate taps are built one by one and not balanced against each
# other, so a tap with few sinks runs early, and a macro pin hung on a leaf makes that leaf
# late. A branch is the set of registers and macro pins on one clock net. Each branch is
# brought within a window around its domain's median arrival: an early branch gets a copy
# of its driver ahead of its loads, round by round, and a late macro pin moves one level up
# the tree, onto a buffer of its own.
proc branch_arrivals {clock} {
  set branches {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    if {[string match u_occ_* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict lappend branches [get_full_name [get_nets -of_objects $pin]] $arrival
    }
  }
  return $branches
}

proc median_of {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# The net one level up from a net driven by a buffer, or empty at a gate or the root
proc net_above {net} {
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [string match AO22* [[$driver getMaster] getName]]} {
    return ""
  }
  $input getNet
}

proc balance_branches {clocks window rounds} {
  set lines {}
  set added 0
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set actions 0
    foreach clock $clocks {
      set branches [branch_arrivals $clock]
      set median [median_of [concat {*}[dict values $branches]]]
      dict for {net_name arrivals} $branches {
        set net [$::block findNet $net_name]
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        set driver [[$net getFirstOutput] getInst]
        if {$early < $median - $window} {
          # Delay the whole branch by one copy of its driver
          set master [$driver getMaster]
          if {[is_gate $driver]} {
            set master [$::db findMaster BUFx4_ASAP7_75t_SL]
          }
          lassign [pin_xy [$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "Y"}]]] x y
          incr ::balance_count
          set buffer [add_buffer ${clock}_balance$::balance_count $master $x $y $net [loads_of $net]]
          incr added
          incr actions
        } elseif {$late > $median + $window} {
          # Move the branch's macro pins one level up, each onto a buffer of its own
          set above [net_above $net]
          if {$above eq ""} {
            continue
          }
          set macro_pins [lmap iterm [loads_of $net] {expr {[[$iterm getInst] isBlock] ? $iterm : [continue]}}]
          if {[llength $macro_pins] == 0} {
            continue
          }
          if {[llength [loads_of $net]] == [llength $macro_pins]} {
            # A macro's own buffer: feed it from one level further up
            set higher [net_above $above]
            if {$higher eq ""} {
              continue
            }
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $higher
          } else {
            foreach iterm $macro_pins {
              lassign [pin_xy $iterm] x y
              incr ::balance_count
              $iterm disconnect
              set output [add_buffer ${clock}_balance$::balance_count [$driver getMaster] $x $y $above {}]
              $iterm connect $output
            }
          }
          incr moved [llength $macro_pins]
          incr actions
        }
      }
      lappend lines [format "round %d %-8s median %.1f ps, %d branches" $round $clock $median [dict size $branches]]
    }
    if {$actions == 0} {
      break
    }
  }
  estimate_parasitics -placement
  lappend lines [format "balancing: %d driver copies added, %d macro pins moved up" $added $moved]
  foreach clock $clocks {
    set all [concat {*}[dict values [branch_arrivals $clock]]]
    lappend lines [format "%-8s register and macro arrivals %.1f to %.1f ps, skew %.1f ps, at SS from the placement" \
      $clock [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  return $lines
}

# Feed each macro's own clock gate from above its leaf
# A gate that drives macro clock pins alone (a bank gate) hangs on a leaf like a register, which
# would put its macro one gate delay behind the registers of that leaf. It takes the net that
# feeds its leaf buffer instead, so the gate stands at a leaf buffer's depth, and the balancing
# below delays it again where that makes it early.
set raised_gates 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads [loads_of $gated]
  set macro_loads [lmap iterm $loads {expr {[[$iterm getInst] isBlock] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 || [llength $macro_loads] != [llength $loads]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set above [net_above [$clock_pin getNet]]
  if {$above eq ""} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $above
  incr raised_gates
}
if {$raised_gates > 0} {
  puts "cts: $raised_gates macro clock gates fed from above their leaves"
}

set_propagated_clock [all_clocks]
set balance_count 0
set branch_lines [balance_branches {core_clk phy_clk} 20.0 8]
detailed_placement
foreach line $branch_lines {
  puts "cts: $line"
}

# Balance the three trees for shift, where scan_clk drives them all
# Each tree's mean scan_clk arrival is brought within half a delay cell of the latest by
# a chain of small buffers on its own scan_clk branch, so functional clocks are untouched.
estimate_parasitics -placement
set registers_of {}
foreach clock {core_clk phy_clk hclk} {
  dict set registers_of $clock [all_registers -rise_clock $clock -clock_pins -edge_triggered]
}
set constraint_dir [file dirname $::env(FLOW_SDC)]
read_sdc -mode shift [file join $constraint_dir shift.sdc]
set_mode shift
set_propagated_clock [all_clocks]

# The controllers' own registers stay on the stopped functional clock and have no arrival
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$sum / $count}
}

# Find which tree each scan_clk load leads to, by following cell outputs to a root
set scan_branch {}
foreach iterm [loads_of [$block findNet scan_clk]] {
  set inst [$iterm getInst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      break
    }
    dict for {clock root} $root_of {
      if {[$output getNet] eq $root} {
        dict set scan_branch $clock $iterm
      }
    }
    set inst [[lindex [loads_of [$output getNet]] 0] getInst]
  }
}
if {[dict size $scan_branch] != 3} {
  error "cts: scan_clk reaches [dict size $scan_branch] of the three trees"
}
set means {}
foreach clock {core_clk phy_clk hclk} {
  dict set means $clock [mean_arrival [dict get $registers_of $clock]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delay_cell [$db findMaster BUFx2_ASAP7_75t_SL]
set balance_lines {}
foreach clock {core_clk phy_clk hclk} {
  set iterm [dict get $scan_branch $clock]
  set before [dict get $means $clock]
  lassign [pin_xy $iterm] x y
  set added 0
  set mean $before
  set step 0.0
  while {$latest - $mean > $step / 2.0 && $added < 40} {
    incr added
    set net [$iterm getNet]
    set output [add_buffer ${clock}_scan_delay$added $delay_cell $x $y $net {}]
    $iterm disconnect
    $iterm connect $output
    set previous $mean
    set mean [mean_arrival [dict get $registers_of $clock]]
    set step [expr {$mean - $previous}]
  }
  lappend balance_lines [format "%-8s scan_clk mean %7.1f ps, %2d delay cells, then %7.1f ps" $clock $before $added $mean]
  puts "cts: [lindex $balance_lines end]"
}
detailed_placement

# Time every mode against the built tree, setup at SS and hold at FF
# The port budgets follow the tree from here on, through the mean register arrival.
source [file join [file dirname [info script]] scenes.tcl]
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach path $fast_libraries {
  read_liberty $path
}
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
read_sdc -mode capture [file join $constraint_dir capture.sdc]
read_sdc -mode shift [file join $constraint_dir shift.sdc]
foreach {scene mode delay} $timing_scenes {
  define_scene $scene -mode $mode -liberty [expr {[string match *_ss $scene] ? $slow_libraries : [concat $fast_libraries $macro_masters]}]
}
foreach mode {capture shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Repair slews and loads, then setup at SS and hold at FF in every mode
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
set hold_margin [plan cts_hold_margin 10]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
global_connect

# Report setup at SS and hold at FF by mode and clock, with the tree's plan
set report [file join $report_dir cts_timing.rpt]
report_clock_slack $report cts
set channel_id [open $report a]
puts $channel_id ""
foreach line [concat $tree_plan $controller_lines $branch_lines $balance_lines] {
  puts $channel_id $line
}
close $channel_id

# Count the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master_name] && ![string match TAPCELL* $master_name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt
    }
  }
}
set slvt_line [format "SLVT cells %d of %d, %.1f %%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
set area_report [file join $report_dir cts_area.rpt]
report_design_area > $area_report
set channel_id [open $area_report a]
puts $channel_id $slvt_line
close $channel_id
puts "cts: $slvt_line"

save_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_VERILOG)

# Draw the tree from the DEF in the OpenROAD GUI
set picture [file rootname $::env(FLOW_ODB)].png
exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$::env(FLOW_DEF) PICTURE_PNG=$picture \
  openroad -gui -exit [file join [file dirname [info script]] clock_picture.tcl] >& [file rootname $::env(FLOW_ODB)]_picture.log
puts "cts: picture in $picture"
