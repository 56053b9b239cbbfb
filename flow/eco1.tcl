# Revision 2 ECO on the routed release 1.0 design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
load_clocked_stage
set block [ord::get_db_block]
set db [ord::get_db]
set summary_lines {}

# Registers whose next state revision 2 changes
# IRQ_STATUS and the new ID reach the read data of bits 26 to 0. A read of 0x04C no
# longer answers ERROR, so it no longer falls through to the mask read word in bits 27
# to 0, and the data-phase state, HREADYOUT and HRESP change. Bits 31 to 28 read 0
# either way. The sign-off's equivalence check against the patched netlist proves
# that no other register changed.
set changed_registers {}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend changed_registers "u_regs.rdata_q\[$bit\]\$_DFF_P_"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend changed_registers "u_regs.state\[$bit\]\$_DFF_P_"
}
lappend changed_registers {u_regs.readyout_q$_DFF_P_} {u_regs.resp_q$_DFF_P_}

# Database names escape the brackets of the netlist's names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_register {master_name} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name
}

# Read the patched netlist
# Each cell line opens a cell, each pin line connects one pin, and a closing line ends
# the cell. Escaped names lose their backslash and closing space.
proc read_netlist {path} {
  set cells [dict create]
  set pins [dict create]
  set inputs {}
  set cell ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> msb lsb port]} {
      if {$msb eq ""} {
        lappend inputs $port
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
          lappend inputs "$port\[$bit\]"
        }
      }
    } elseif {[regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
      set cell $name
      dict set cells $cell $master
      dict set pins $cell {}
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\(\s*\\?([^ )]+)\s*\),?$} $line -> pin net]} {
      dict lappend pins $cell $pin $net
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $channel
  list $cells $pins $inputs
}

set netlist $::env(FLOW_NETLIST)
lassign [read_netlist $netlist] new_cells new_pins new_inputs
puts "eco: [dict size $new_cells] cells in $netlist"

# Split each cell's pins into inputs and outputs by its master
set drivers [dict create]
set cell_inputs [dict create]
dict for {cell master_name} $new_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $cell"
  }
  dict set cell_inputs $cell {}
  foreach {pin net} [dict get $new_pins $cell] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $cell $pin]
    } else {
      dict lappend cell_inputs $cell $pin $net
    }
  }
}

# Find the fan-in cone of the changed registers
# The cone ends at registers, macros and cells that the RTL places, whose names both
# netlists share, and at input ports. Synthesis names the other cells afresh on each
# run, so they are copied.
set cone [dict create]
set leaves [dict create]
set seeds [dict create]
set pending {}
foreach register $changed_registers {
  if {![dict exists $new_cells $register]} {
    error "eco: the patched netlist has no register $register"
  }
  set d_net [dict get [dict get $cell_inputs $register] D]
  dict set seeds $register $d_net
  lappend pending $d_net
}
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  if {$net in $new_inputs} {
    dict set leaves $net [list port $net]
    continue
  }
  if {![dict exists $drivers $net]} {
    error "eco: net $net of the patched netlist has no driver"
  }
  lassign [dict get $drivers $net] cell pin
  set master_name [dict get $new_cells $cell]
  if {![regexp {^_\d+_$} $cell] || [is_register $master_name]} {
    dict set leaves $net [list $cell $pin]
    continue
  }
  dict set cone $cell $master_name
  foreach {input_pin input_net} [dict get $cell_inputs $cell] {
    lappend pending $input_net
  }
}
set cone_cells [dict size $cone]
puts "eco: the cone of [llength $changed_registers] registers holds $cone_cells cells and [dict size $leaves] inputs"
lappend summary_lines [format "changed registers       %d" [llength $changed_registers]]
lappend summary_lines [format "cone cells (estimate)   %d" $cone_cells]

# Find the database net of each cone input
# An input port reaches the logic through its port buffer.
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  lassign $leaf cell pin
  if {$cell eq "port"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "eco: no port $pin"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            return [$output getNet]
          }
        }
      }
    }
    return $net
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL"} {
    error "eco: the routed design has no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _ $ _} $cell]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Keep the start design's places and statuses
# Every start cell is locked, so that placement and repair move only new cells.
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_count [dict size $start_places]

# Take the fill out so that new cells find room
remove_fillers

# Open an incremental global route on the design as routed
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Keep the pins of every net that the edits may touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Copy the cone into the design
set net_map [dict create]
dict for {net leaf} $leaves {
  dict set net_map $net [leaf_net $leaf]
}
set touched [dict create]
dict for {net db_net} $net_map {
  dict set touched [$db_net getName] 1
}
set serial 0
proc cone_net {net} {
  global net_map serial block
  if {![dict exists $net_map $net]} {
    incr serial
    dict set net_map $net [odb::dbNet_create $block "eco1_net$serial"]
  }
  dict get $net_map $net
}
set added {}
dict for {cell master_name} $cone {
  set name "eco1[string trimright $cell _]"
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lappend added $inst
  foreach {pin net} [dict get $new_pins $cell] {
    set db_net [cone_net $net]
    [$inst findITerm $pin] connect $db_net
    dict set touched [$db_net getName] 1
  }
}

# Move each changed register's D pin onto its new cone
set old_d_nets {}
set origins [dict create]
dict for {register d_net} $seeds {
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    error "eco: the routed design has no register $register"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $d_net]
  if {$old ne "NULL"} {
    lappend old_d_nets $old
    dict set origins [$old getName] $register
  }
}
puts "eco: [llength $added] cells copied, [dict size $seeds] D pins moved"

# Remove the logic that drives nothing any more
# The sweep starts at the old D nets and follows each dead gate's inputs, so logic that
# was unloaded in the start design stays.
set removed {}
set pending [lmap net $old_d_nets {$net getName}]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched $name 1
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [is_register [$master getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set register [dict get $origins $name]
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend pending [$input getName]
        if {![dict exists $origins [$input getName]]} {
          dict set origins [$input getName] $register
        }
      }
    }
    lappend removed [list [$driver getName] [$master getName] $register]
    odb::dbInst_destroy $driver
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed"

# Connect the supplies of the new cells
global_connect

# Place each new cell at the mean of the points of its nets
# A net of the start design is the point of its driver, and a new net the mean of its
# pins, so the cone settles between its inputs and the registers that it drives.
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set anchors [dict create]
set new_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[string match eco1_net* $name]} {
      dict set new_nets $name $net
    } elseif {![dict exists $anchors $name]} {
      set point {}
      foreach bterm [$net getBTerms] {
        set point [box_center [$bterm getBBox]]
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![dict exists $added_names [[$other getInst] getName]]} {
          set point [box_center [[$other getInst] getBBox]]
        }
      }
      if {$point eq {}} {
        error "eco: net $name has no driver outside the cone"
      }
      dict set anchors $name $point
    }
  }
}

# Start every new cell at the middle of the changed registers
set sum_x 0.0
set sum_y 0.0
dict for {register d_net} $seeds {
  lassign [box_center [[$block findInst [db_name $register]] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set start_point [list [expr {$sum_x / [dict size $seeds]}] [expr {$sum_y / [dict size $seeds]}]]
set positions [dict create]
foreach inst $added {
  dict set positions [$inst getName] $start_point
}

for {set round 0} {$round < 50} {incr round} {
  set net_points [dict create]
  dict for {name net} $new_nets {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $positions $inst_name]} {
        lassign [dict get $positions $inst_name] x y
      } else {
        lassign [box_center [[$iterm getInst] getBBox]] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set net_points $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [$net getName]
      if {[dict exists $net_points $name]} {
        lassign [dict get $net_points $name] x y
      } elseif {[dict exists $anchors $name]} {
        lassign [dict get $anchors $name] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Lock every start cell and legalize the new ones among them
proc lock_start_cells {status} {
  global block start_places
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $place 2] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells LOCKED
detailed_placement
check_placement

# Fill the rows again
filler_placement $fill_masters
global_connect
check_placement

# Route the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict size $touched]
global_route -end_incremental
detailed_route -output_drc [file join $report_dir eco1_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  set violations [mend_routing]
}
puts "eco: $rerouted nets rerouted, $violations routing violations"

# Count what fails on the extracted wires
proc extracted_failures {name} {
  set spef [file rootname $::env(FLOW_ODB)].spef
  extract_parasitics
  write_spef $spef
  read_spef $spef
  lassign [report_clock_slack [file join $::report_dir $name.rpt] $name] setup hold
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
    $name $setup $hold $slews $loads]
  list $setup $hold $slews $loads
}
lassign [extracted_failures eco1_routed] setup hold slews loads
lappend summary_lines [format "routed, before repair   setup %.1f ps, hold %.1f ps, %d slew, %d load" \
  $setup $hold $slews $loads]

# Repair to the closure margins of release 1.0, on new cells only
# The start cells stay locked and untouchable, so repair can only add and size cells
# of its own and of the cone. Hold is repaired only where it misses its margin, since
# the repair would else pad endpoints all over the design that already meet it.
set setup_margin 45
set hold_margin 10
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $loads > 0 || $violations > 0} {
  set start_cells {}
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      lappend start_cells $inst
      $inst setDoNotTouch true
    }
  }
  remove_fillers
  if {$hold < $hold_margin} {
    repair_routed $setup_margin $hold_margin [file join $report_dir eco1_repair_drc.rpt]
  } else {
    repair_routed_without_hold $setup_margin [file join $report_dir eco1_repair_drc.rpt]
  }
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc [file join $report_dir eco1_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    set violations [mend_routing]
  }
  foreach inst $start_cells {
    $inst setDoNotTouch false
  }
}
lock_start_cells PLACED

# Check that no start cell moved
set moved {}
set missing 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
  } elseif {[$inst getLocation] ne [lrange $place 0 1]} {
    lappend moved $name
  }
}
set new_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_places [$inst getName]]} {
    incr new_count
  }
}
if {$missing != [llength $removed]} {
  error "eco: $missing start cells are gone, but the sweep removed [llength $removed]"
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# Write the database before the last extraction, which drops the router's patches
set antennas [check_antennas -report_file [file join $report_dir eco1_antenna.rpt]]
global_connect
save_stage
lassign [extracted_failures eco1_final] setup hold slews loads

# Write the summary and the removed cells
set channel [open [file join $report_dir eco1_removed.txt] w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry \t]
}
close $channel
lappend summary_lines \
  [format "cells added             %d" $new_count] \
  [format "cells removed           %d" [llength $removed]] \
  [format "cells moved             %d" [llength $moved]] \
  [format "nets rerouted           %d" $rerouted] \
  [format "routing violations      %d" $violations] \
  [format "antenna violations      %d" $antennas] \
  [format "final                   setup %.1f ps, hold %.1f ps, %d slew, %d load" $setup $hold $slews $loads]
set channel [open [file join $report_dir eco1_summary.rpt] w]
puts $channel [join $summary_lines \n]
close $channel
foreach line $summary_lines {
  puts "eco: $line"
}
if {$setup < $setup_margin || $hold < $hold_margin || $slews > 0 || $loads > 0 || $violations > 0 || $antennas > 0} {
  error "eco: the ECO misses its margins or leaves violations, see [file join $report_dir eco1_summary.rpt]"
}
