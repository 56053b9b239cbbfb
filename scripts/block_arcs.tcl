# Block timing of the model probes

set corner $::env(VIEW_CORNER)
puts "block_arcs: $::env(VIEW_NETLIST) with $::env(VIEW_SPEF) at $corner"

# Read the kit's cells at the corner and the macros, as the layout flow does
source [file join [file dirname [info script]] kit.tcl]
read_kit_liberty $corner
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)

# Read the mode's constraints without port delays and driving cells
# The models are written without them, so the probes below time the ports
# from the block's own pins, as the models do.
set filtered [file join $::env(VIEW_WORK) block_arcs_$::env(VIEW_MODE).sdc]
set source_channel [open $::env(VIEW_SDC)]
set filtered_channel [open $filtered w]
foreach line [split [read $source_channel] \n] {
  if {![regexp {^set_(input_delay|output_delay|driving_cell) } $line]} {
    puts $filtered_channel $line
  }
}
close $source_channel
close $filtered_channel
read_sdc $filtered
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Drop the clock uncertainty, which the models leave to their user
set_clock_uncertainty 0 [all_clocks]

# Time each probe from or to ports, with no delay outside the block
foreach probe $::env(VIEW_PROBES) {
  lassign [split $probe :] kind ports clock
  set port_list [get_ports $ports]
  puts "arc begin $kind $ports $clock"
  if {$kind eq "setup"} {
    set_input_delay 0 -clock $clock $port_list
    report_checks -from $port_list -path_delay max -digits 1
  } else {
    set_output_delay 0 -clock $clock $port_list
    report_checks -to $port_list -path_delay max -digits 1
  }
  puts "arc end"
}
puts "block_arcs: done"
