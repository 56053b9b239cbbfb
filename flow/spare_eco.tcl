# A change in the metal layers of a routed design, through its spare cells
# FLOW_CHANGES lists the spares' new pins, FLOW_REGISTERS the registers whose next state the
# change may alter, and FLOW_ECO names the reports and messages. The new nets are revision 3's,
# named rev3_*.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source $::env(FLOW_METAL_HOOKS)
load_clocked_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary_lines {}
set eco $::env(FLOW_ECO)

# Database names escape the brackets of the netlist's names
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$::eco: no cell $name in the routed design"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Read the change list
# Each row gives a spare's pin and its new net; an output row also names the pins that move
# onto that net. The fields hold no commas.
set changes_path $::env(FLOW_CHANGES)
set channel [open $changes_path]
gets $channel header
if {$header ne "spare,type,cluster,pin,net,loads,signal"} {
  error "$eco: unexpected header in $changes_path: $header"
}
set changes {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    error "$eco: a row of $changes_path has [llength $fields] fields: $line"
  }
  lappend changes $fields
}
close $channel
set spares [lsort -unique [lmap row $changes {lindex $row 0}]]
puts "$eco: [llength $changes] pins of [llength $spares] spare cells in $changes_path"

# Read the registers whose next state changes
# A line holds a name, or a name with one %d and the first and last bit that it stands for;
# a line that starts with # is a comment.
set changed_registers {}
set channel [open $::env(FLOW_REGISTERS)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 1} {
    lappend changed_registers [lindex $fields 0]
  } elseif {[llength $fields] == 3 && [string is integer -strict [lindex $fields 1]] && [string is integer -strict [lindex $fields 2]]} {
    lassign $fields pattern first last
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend changed_registers [format $pattern $bit]
    }
  } else {
    error "$eco: unexpected line in $::env(FLOW_REGISTERS): $line"
  }
}
close $channel
puts "$eco: [llength $changed_registers] registers may change their next state"

# Find each changed register's next-state gate behind its chain of hold buffers
set register_of_gate [dict create]
set gate_pins [dict create]
foreach register $changed_registers {
  set inst [find_inst $register]
  set load [$inst findITerm D]
  set net [$load getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$eco: the D net of $register has no driver"
    }
    set gate [$driver getInst]
    if {![string match hold* [$gate getName]]} {
      break
    }
    lappend chain [$gate getName]
    set load [$gate findITerm A]
    set net [$load getNet]
  }
  set pin [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  dict set register_of_gate [$gate getName] $register
  dict set gate_pins $pin $register
  puts [format "$eco: %-58s next state from %s (%s) on %s%s" $register [$gate getName] \
    [[$gate getMaster] getName] [$net getName] [expr {[llength $chain] ? " through [join $chain {, }]" : ""}]]
}

# Check that the pins that move reach exactly the changed registers
# A pin may be a next-state pin or lie further back in a changed register's logic, so the
# registers behind it are found through the combinational cells.
proc registers_behind {iterm} {
  set found {}
  set seen [dict create]
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending load]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [string map {\\ {}} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach next [$net getITerms] {
        if {[$next isInputSignal]} {
          lappend pending $next
        }
      }
    }
  }
  lsort -unique $found
}

set reached [dict create]
foreach row $changes {
  lassign $row spare type cluster pin net loads signal
  foreach load [split $loads ";"] {
    if {$load eq ""} {
      continue
    }
    set load [string map {\\ {}} $load]
    set slash [string last / $load]
    set iterm [[find_inst [string range $load 0 $slash-1]] findITerm [string range $load $slash+1 end]]
    foreach register [registers_behind $iterm] {
      if {[lsearch -exact $changed_registers $register] < 0} {
        error "$eco: $load of $spare reaches $register, whose next state does not change"
      }
      dict set reached $register $load
    }
  }
}
foreach register $changed_registers {
  if {![dict exists $reached $register]} {
    error "$eco: no pin of the change list reaches $register"
  }
}

# Check each spare of the list: its type, its cluster and that it is still free
proc tie_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_free {inst} {
  set tie [tie_net_of $inst]
  if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

foreach row $changes {
  lassign $row spare type cluster
  set inst [find_inst $spare]
  if {![string match ${type}_ASAP7_75t_* [[$inst getMaster] getName]] || ![string match spare_${cluster}_* $spare]} {
    error "$eco: $spare is no $type of cluster $cluster"
  }
  if {![is_free $inst]} {
    error "$eco: $spare is not free in the routed design"
  }
}

# List the free spares of each type by cluster
set free_by_type [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie $name] || ![is_free $inst]} {
    continue
  }
  dict lappend free_by_type [lindex [split [[$inst getMaster] getName] _] 0] $inst
}

# Report each taken spare against the nearest free spare of its type
# The distance is taken to the register whose next state the spare serves, to the register
# whose pin it drives, or to the gate whose input it takes over.
set report_dir $::env(FLOW_REPORTS)
set channel [open [file join $report_dir ${eco}_spares.rpt] w]
puts $channel [format "%-24s %-8s %-8s %-52s %9s %-22s %9s" spare type cluster register "um" "nearest free" "um"]
# The register that a spare serves is the one whose pin its output, or a spare that
# reads it, takes over. A pin further back in the logic stands for its own cell.
proc served_register {spare} {
  set output_row [lsearch -inline -index 3 [lsearch -all -inline -index 0 $::changes $spare] Y]
  foreach load [split [lindex $output_row 5] ";"] {
    if {$load eq ""} {
      continue
    }
    if {[dict exists $::gate_pins $load]} {
      return [dict get $::gate_pins $load]
    }
    return [string range $load 0 [string last / $load]-1]
  }
  set output [lindex $output_row 4]
  foreach row $::changes {
    lassign $row reader - - pin net
    if {$net eq $output && $pin ne "Y"} {
      return [served_register $reader]
    }
  }
  error "$eco: the output of $spare reaches no changed register"
}

foreach spare $spares {
  lassign [lsearch -inline -index 0 $changes $spare] - type cluster
  set serves [served_register $spare]
  set target [find_inst $serves]
  set nearest [lindex [lsort -real -index 1 [lmap candidate [dict get $free_by_type $type] {
    list $candidate [distance $candidate $target]}]] 0]
  puts $channel [format "%-24s %-8s %-8s %-52s %9.1f %-22s %9.1f" $spare $type $cluster $serves \
    [distance [find_inst $spare] $target] [[lindex $nearest 0] getName] [lindex $nearest 1]]
}
close $channel

# Rewire the spares
# The spares and their tie nets are dont_touch from the floorplan on; they are released for
# the edit and held again after it.
global_route -start_incremental
set new_nets {}
set lost_pin {}
set gained_pin {}
proc release_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held_nets [$net getName]
  }
}
set held_nets {}
foreach row $changes {
  lassign $row spare type cluster pin net_name loads signal
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release_net $old
    lappend lost_pin [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match rev3_* $net_name]} {
      error "$eco: no net $net_name in the routed design"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  } elseif {[lsearch -exact $new_nets $net_name] < 0} {
    lappend gained_pin $net_name
  }
  $iterm connect $net
  foreach load [split $loads ";"] {
    if {$load eq ""} {
      continue
    }
    set slash [string last / $load]
    set load_iterm [[find_inst [string range $load 0 $slash-1]] findITerm [string range $load $slash+1 end]]
    set old [$load_iterm getNet]
    release_net $old
    lappend lost_pin [$old getName]
    $load_iterm disconnect
    $load_iterm connect $net
  }
}
foreach spare $spares {
  [find_inst $spare] setDoNotTouch 1
}

# Leave the old next-state gates with open outputs, as a spare's are
set removed_nets {}
foreach name [lsort -unique $lost_pin] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    puts "$eco: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) drives nothing now"
    $iterm disconnect
  }
  lappend removed_nets $name
}
foreach name [lsort -unique $held_nets] {
  if {[lsearch -exact $removed_nets $name] < 0} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Take the wires of every net that lost a pin
foreach name [lsort -unique $lost_pin] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[lsearch -exact $removed_nets $name] >= 0} {
    odb::dbNet_destroy $net
  }
}
set lost_pin [lsort -unique $lost_pin]
set rerouted [lsort -unique [concat [lmap name $lost_pin {
  expr {[lsearch -exact $removed_nets $name] < 0 ? $name : [continue]}}] $new_nets]]
set gained_pin [lsort -unique [lmap name $gained_pin {
  expr {[lsearch -exact $lost_pin $name] < 0 ? $name : [continue]}}]]
puts "$eco: [llength $new_nets] new nets, [llength $lost_pin] nets lost a pin ([llength $removed_nets] removed),\
  [llength $gained_pin] nets gained one"

# Find the highest routing layer of a net's wires
proc top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

# Hold the change to M2 to M4
# A net routed anew or created keeps to M2 to M4, and so does a net that gains a pin and
# runs on M4 at most. A net that gains a pin and keeps wiring on M5 is held to M5, since a
# narrower range would route it anew; its branch stays short because a spare beside the
# flop takes its signal.
set low_nets $rerouted
set upper_nets {}
foreach name $gained_pin {
  set level [top_level [$block findNet $name]]
  if {$level <= 4} {
    lappend low_nets $name
  } elseif {$level == 5} {
    lappend upper_nets $name
  } else {
    error "$eco: $name gains a pin and has wiring on level $level"
  }
}
keep_net_layers $low_nets M2-M4
if {[llength $upper_nets]} {
  puts "$eco: [join $upper_nets {, }] keep their wiring up to M5"
  keep_net_layers $upper_nets M2-M5
}

# Route the changed nets
# Antenna violations may be cured with metal alone, since a diode would be a new cell.
global_route -end_incremental
route_metal_only [file join $report_dir ${eco}_drc.rpt]
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "$eco: $violations routing violations are left"
}

# Save the routed design before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_masters] $::env(FLOW_VERILOG)

# List the nets whose wiring changed
set channel [open [file join $report_dir ${eco}_nets.rpt] w]
foreach {label names} [list "new" $new_nets "routed again" [lsort [lmap n $rerouted {
    expr {[lsearch -exact $new_nets $n] < 0 ? $n : [continue]}}]] "gained a branch" $gained_pin "removed" $removed_nets] {
  puts $channel "$label ([llength $names]): [join $names { }]"
}
close $channel

# List the taken spares for the picture
set channel [open [file join $report_dir ${eco}_marks.txt] w]
foreach spare $spares {
  puts $channel "$spare 3"
}
close $channel

# Count the spares taken and left by region
# The compactor strip starts a sideband channel east of the row-buffer macros, and the
# register block is the plan's region west of it. The row-buffer macro is ROW_MACRO's where the
# environment names one.
set row_macro [expr {[info exists ::env(ROW_MACRO)] ? $::env(ROW_MACRO) : "fakeregfile_128x64"}]
set band_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $row_macro} {
    set band_east [expr {max($band_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set strip_x0 [expr {$band_east + [plan sideband_channel 16]}]
set register_box [lrange [lindex [lmap {name x0 y0 x1 y1 px py} [plan spare_regions {}] {
  expr {$name eq "registers" ? [list $x0 $y0 $y1] : [continue]}}] 0] 0 2]
lassign $register_box register_x0 register_y0 register_y1
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie $name]} {
    continue
  }
  lassign [centre $inst] x y
  if {$x >= $strip_x0} {
    set region "compactor strip"
  } elseif {$x >= $register_x0 && $y >= $register_y0 && $y <= $register_y1} {
    set region "register block"
  } else {
    set region "west of the register block"
  }
  set type [lindex [split [[$inst getMaster] getName] _] 0]
  dict incr counts [list $region $type [expr {[lsearch -exact $spares $name] >= 0 ? "taken" : "left"}]]
}
set channel [open [file join $report_dir ${eco}_regions.rpt] w]
puts $channel [format "%-28s %-8s %6s %6s" region type taken left]
foreach region {"compactor strip" "register block" "west of the register block"} {
  foreach type {NAND2x1 NOR2x1 INVx2 INVx4 BUFx2 BUFx4 AOI21x1 OAI21x1} {
    set taken [expr {[dict exists $counts [list $region $type taken]] ? [dict get $counts [list $region $type taken]] : 0}]
    set left [expr {[dict exists $counts [list $region $type left]] ? [dict get $counts [list $region $type left]] : 0}]
    puts $channel [format "%-28s %-8s %6d %6d" $region $type $taken $left]
  }
}
close $channel

# Time the changed registers and every clock in each scene
extract_parasitics
set spef [file rootname $::env(FLOW_ODB)].spef
write_spef $spef
read_spef $spef
lassign [report_clock_slack [file join $report_dir ${eco}_timing.rpt] $eco] setup hold
set channel [open [file join $report_dir ${eco}_paths.rpt] w]
puts $channel [format "%-60s %-11s %10s" register scene "slack (ps)"]
# Take the scenes in the outer loop, so that the mode changes once per scene and not once per
# register of the lane select.
set slacks [dict create]
foreach {scene mode delay} $timing_scenes {
  set_mode $mode
  foreach register $changed_registers {
    set paths [find_timing_paths -to [get_pins [db_name $register]/D] -path_delay $delay -scenes $scene -group_path_count 1]
    dict set slacks $register $scene [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
}
set_mode func
foreach register $changed_registers {
  foreach {scene mode delay} $timing_scenes {
    puts $channel [format "%-60s %-11s %10s" $register $scene [dict get $slacks $register $scene]]
  }
}
puts $channel ""
close $channel

# Report the worst setup path of each clock
foreach clock {core_clk phy_clk hclk} {
  report_checks -path_delay max -scenes func_ss -path_group $clock -format full_clock -digits 1 \
    >> [file join $report_dir ${eco}_paths.rpt]
}

set lines [list \
  [format "spare cells taken      %d" [llength $spares]] \
  [format "nets new, rerouted     %d, %d" [llength $new_nets] [llength $rerouted]] \
  [format "nets with a branch     %d" [llength $gained_pin]] \
  [format "old nets removed       %d" [llength $removed_nets]] \
  [format "routing violations     %d" $violations] \
  [format "worst setup, SS        %.1f ps" $setup] \
  [format "worst hold, FF         %.1f ps" $hold]]
set channel [open [file join $report_dir ${eco}_summary.rpt] w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "$eco: $line"
}
