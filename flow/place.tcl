# Placement

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_HOOKS)
load_stage
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# Place for timing, spreading the cells evenly over the free rows, or at the density that a plan gives
global_placement -timing_driven -density [plan place_density uniform]

# A density cap of the plan guides global placement only: the legalizer and the placement
# check take such a blockage for a hard one over the taps, so it goes once the cells are spread
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the scan chains by where their flops landed
source [file join [file dirname [info script]] scan_chains.tcl]

# Read the constraints again, so the scan-port bounds reach the new chain ends
read_sdc $::env(FLOW_SDC)

# Repair slews and loads, legalize, then repair setup
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_placed_setup [plan place_sizing 1]
detailed_placement
check_placement
estimate_parasitics -placement

# Report setup by clock at the slow corner
set report [file join $report_dir place_timing.rpt]
set channel_id [open $report w]
puts $channel_id [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    error "place: no setup path reaches $name"
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $channel_id [format "%-10s %10.1f %12.1f %10d" $name $wns $tns $failing]
  puts [format "place: %-10s WNS %8.1f ps  TNS %10.1f ps  %d failing" $name $wns $tns $failing]
}
set overall [format "%-10s %10.1f %12.1f" "all groups" [worst_slack -max] [total_negative_slack -max]]
puts $channel_id $overall
puts "place: $overall"
puts $channel_id ""
close $channel_id
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the area, utilization and the share of SLVT cells
set area_report [file join $report_dir place_area.rpt]
report_design_area > $area_report
report_cell_usage >> $area_report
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
set channel_id [open $area_report a]
puts $channel_id $slvt_line
close $channel_id
puts "place: $slvt_line"

# Join the supplies of the cells that repair added
global_connect

# Write the netlist for the equivalence check, without the taps, which have no function
save_stage
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(FLOW_VERILOG)

# Draw the placement from the DEF in the OpenROAD GUI
set picture [file rootname $::env(FLOW_ODB)].png
exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$::env(FLOW_DEF) PICTURE_PNG=$picture \
  openroad -gui -exit [file join [file dirname [info script]] picture.tcl] >& [file rootname $::env(FLOW_ODB)]_picture.log
puts "place: picture in $picture"

# Hold the placed design to the flow's rules: every endpoint constrained, every macro legal,
# every supply pin joined to a grid that holds together
set faults {}
with_output_to_variable text {
  check_setup -unconstrained_endpoints -verbose
}
set unconstrained [regexp -all -line {^\s+\S+} $text]
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] lies outside the die"
  }
  if {![$inst isFixed]} {
    lappend faults "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0
        && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])
        && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend faults "$loose supply pins joined to no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net grid: $message"
  }
}
set channel_id [open [file join $report_dir place_checks.rpt] w]
puts $channel_id [format "unconstrained endpoints %d" $unconstrained]
puts $channel_id $text
foreach fault $faults {
  puts $channel_id "FAIL $fault"
}
close $channel_id
if {[llength $faults] > 0} {
  error "place: [join $faults {; }]"
}
puts "place: every endpoint constrained, macros legal, supplies joined"
