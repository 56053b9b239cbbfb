# Loads of delay cells

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
set cell_names $::env(HOLD_CELLS)
puts "hold_cell_loads: reading $::env(FLOW_IN) for $cell_names"

# Load the routed database with its extracted wires, every mode at SS and FF
load_clocked_stage
read_spef [file rootname $::env(FLOW_IN)].spef
set_mode func

set register_pattern {^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeregfile|fakeram)}

proc slack_to {endpoint through delay scene} {
  set arguments [list -to $endpoint -path_delay $delay -scenes $scene -group_path_count 1]
  if {$through ne ""} {
    lappend arguments -through $through
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Walk one net on to its register inputs and output ports, printing each cell on the way
proc walk_net {net depth seen_name endpoints_name} {
  upvar $seen_name seen $endpoints_name endpoints
  set indent [string repeat "  " $depth]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      puts "hold_cell_loads: $indent  port [get_full_name $port]"
      lappend endpoints [get_full_name $port]
    }
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {[regexp $::register_pattern $master]} {
      puts "hold_cell_loads: $indent  $pin_name ($master) endpoint"
      lappend endpoints $pin_name
      continue
    }
    puts "hold_cell_loads: $indent  $pin_name ($master)"
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        walk_net $next [expr {$depth + 1}] seen endpoints
      }
    }
  }
}

# Print each cell's cone and the slack of its endpoints
foreach cell_name $cell_names {
  set inst [get_cells $cell_name]
  set master [get_property $inst ref_name]
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set input_net [get_nets -of_objects $input]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $input_net -filter "direction == output"] {
    lappend drivers "[get_full_name $pin] ([get_property [get_property $pin instance] ref_name])"
  }
  foreach port [get_ports -quiet -of_objects $input_net] {
    lappend drivers "port [get_full_name $port]"
  }
  puts "hold_cell_loads: $cell_name ($master), input net [get_full_name $input_net] from [join $drivers {, }]"

  # Name the worst paths through the cell
  foreach {delay scene check} {max func_ss setup min func_ff hold} {
    set paths [find_timing_paths -through $output -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "hold_cell_loads: $cell_name has no $check path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "hold_cell_loads: worst %s path through %s from %s to %s, slack %.1f ps" $check $cell_name \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }

  set seen {}
  set endpoints {}
  walk_net [get_nets -of_objects $output] 0 seen endpoints
  set endpoints [lsort -unique $endpoints]
  puts "hold_cell_loads: $cell_name serves [llength $endpoints] endpoints"

  # Compare the walk with the timer's own fan-out
  set timer_endpoints {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    lappend timer_endpoints [get_full_name $pin]
  }
  set missing {}
  foreach name [lsort -unique $timer_endpoints] {
    if {$name ni $endpoints && $name ne [get_full_name $output]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    puts "hold_cell_loads: $cell_name also reaches [join $missing {, }] by the timer's fan-out"
  }

  puts [format "hold_cell_loads: %-58s %12s %12s %12s %12s" endpoint "hold FF thru" "hold FF" "setup SS thru" "setup SS"]
  foreach endpoint $endpoints {
    set target [expr {[llength [get_ports -quiet $endpoint]] > 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    puts [format "hold_cell_loads: %-58s %12s %12s %12s %12s" $endpoint \
      [slack_to $target $output min func_ff] [slack_to $target "" min func_ff] \
      [slack_to $target $output max func_ss] [slack_to $target "" max func_ss]]
  }
}
puts "hold_cell_loads: done"
