# Constraint read-back

set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
set netlist $::env(VIEW_NETLIST)
puts "read_constraints: $sdc on $netlist"

# Read the kit's SS cells and the macros, as the block's own setup does
source [file join [file dirname [info script]] kit.tcl]
read_kit_liberty SS

# Link the final netlist and read the written constraints
read_verilog $netlist
link_design $::env(VIEW_TOP)
read_sdc $sdc

# Count what the constraints set
puts [format "read_constraints: %s has %d clocks, %d ports with input delays" $mode \
  [llength [all_clocks]] [llength [get_ports -quiet [all_inputs]]]]
report_clock_properties
check_setup -verbose
puts "read_constraints: $mode read"
