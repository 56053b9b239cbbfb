# Routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
load_clocked_stage
set stage_base [file rootname $::env(FLOW_ODB)]

# Reserve routing capacity by layer
# M2 keeps about half its tracks for the cells' pins, which all sit on M1 and leave by M2, and it
# carries only 7% of the demand on average. The macros block M1 to M4, so M6 is the only horizontal
# layer across the row-buffer band, and every overflow of the trial routes was a single track on M6
# over the lower macros. M6 and M7 also lose 5% to the supply straps, so they reserve only 10%.
foreach {layers reserve} [plan layer_reserves {M2 0.45 M3-M5 0.25 M6-M7 0.10}] {
  set_global_routing_layer_adjustment $layers $reserve
}

# Route globally and keep the router's table of demand by layer
proc route_globally {name} {
  set overflow_report [file join $::report_dir ${name}_overflow.rpt]
  file delete -force $overflow_report
  with_output_to_variable text {
    global_route -congestion_report_file $overflow_report -verbose
  }
  puts $text
  set table {}
  set overflow -1
  set in_table 0
  foreach line [split $text \n] {
    if {[string match *GRT-0096* $line]} {
      set in_table 1
    }
    if {$in_table} {
      lappend table $line
      if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
        break
      }
    }
  }
  if {$overflow < 0} {
    error "route: no congestion table in the output of global_route"
  }
  set channel [open [file join $::report_dir ${name}_congestion.rpt] w]
  puts $channel [join $table \n]
  close $channel
  return $overflow
}

# Buffer every port that meets logic directly
# Sign-off wants a buffer or a pad between each port and the logic. An input is bare when a
# load of its net is no repeater, an output when its driver is none. Clock ports are left to the tree.
set clock_ports {}
foreach mode {func capture shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_name $source}]
  }
}
set_mode func
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    set repeater [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
    if {!$repeater && ($input || [$iterm isOutputSignal])} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {$input} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name port_buffer -net_name port_net
  }
  incr port_buffers
}
puts "route: $port_buffers port buffers added"

# Repair the test control trees with their case analysis lifted
# Every mode holds test_mode and scan_en constant, and func and capture hold scan_in, so the timer
# computes no slew on those nets and repair leaves them alone, while sign-off holds their pins to the
# slew limit. The scan enable alone reaches every flop. A margin of 5% covers the difference between
# extraction here and at sign-off, which left 18 of these pins up to 3 ps over the limit.
set test_controls [get_ports {test_mode scan_en scan_in*}]
foreach mode {func capture shift} {
  set_mode $mode
  unset_case_analysis $test_controls
}
set_mode func
estimate_parasitics -placement
repair_design -slew_margin 5
read_mode_constraints
detailed_placement

set first_overflow [route_globally route_first]
puts "route: first global route, overflow $first_overflow"

# Repair slews, loads and timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [plan route_setup_margin 10]
repair_timing -hold -hold_margin [plan route_hold_margin 10]
detailed_placement
check_placement

# Route again over the repaired netlist
set overflow [route_globally route]
puts "route: global route after repair, overflow $overflow"
estimate_parasitics -global_routing
report_clock_slack [file join $report_dir route_global_timing.rpt] route
report_wire_length -summary -global_route > [file join $report_dir route_global_wire.rpt]

# Draw the demand on the global routes by layer
set segments ${stage_base}_global.segments
write_global_route_segments $segments
exec python3 [file join [file dirname [info script]] .. scripts congestion_map.py] \
  --segments $segments --def [file rootname $::env(FLOW_IN)].def \
  --lef [file join $lef_dir asap7_tech_1x_201209.lef] --overflow [file join $report_dir route_overflow.rpt] \
  --png ${stage_base}_congestion.png --report [file join $report_dir route_demand.rpt] >@ stdout
puts "route: congestion picture in ${stage_base}_congestion.png"

if {$overflow > 0} {
  error "route: global routing left $overflow overflowing gcell edges, so detailed routing is not started"
}

# Fill every row before detailed routing
# Decap cells placed after the wires can break spacing to them, so the fill goes in first and the
# router sees it.
filler_placement $fill_masters
global_connect
check_placement

# Route in detail
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed routing left $violations violations"
if {$violations > 0} {
  set violations [mend_routing]
  puts "route: $violations violations after mending"
}

# Check and repair antennas
set antennas [check_antennas -report_file [file join $report_dir route_antenna.rpt]]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
  set antennas [check_antennas -report_file [file join $report_dir route_antenna.rpt]]
  set violations [detailed_route_num_drvs]
  puts "route: after antenna repair, $antennas antenna and $violations routing violations"
}

# Join the supplies of the fill and of any repair cell
global_connect

# Check the wiring for opens
set wiring_faults [count_wiring_faults]
puts "route: $wiring_faults wiring faults"

# Write the routed design
save_stage
report_wire_length -summary -detailed_route > [file join $report_dir route_wire.rpt]

# Check the wires against the rules afresh
set markers [count_drc_markers [file join $report_dir route_check_drc.rpt]]

# Write the stage summary
set channel [open [file join $report_dir route_summary.rpt] w]
puts $channel [format "first global route overflow   %d" $first_overflow]
puts $channel [format "final global route overflow   %d" $overflow]
puts $channel [format "router violations             %d" $violations]
puts $channel [format "check_drc markers             %d" $markers]
puts $channel [format "antenna violations            %d" $antennas]
puts $channel [format "wiring faults                 %d" $wiring_faults]
close $channel
puts "route: $markers markers from the rule check, see [file join $report_dir route_check_drc.rpt]"
if {$wiring_faults > 0} {
  error "route: $wiring_faults wiring faults remain"
}
if {$violations > 0 || $antennas > 0} {
  puts "route: $violations routing and $antennas antenna violations are left to the ECO stage"
}
