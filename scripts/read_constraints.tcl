# Constraint read-back

set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
set netlist $::env(VIEW_NETLIST)
puts "read_constraints: $sdc on $netlist"

# Read the kit's SS cells and the macros, as the block's own setup does
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % $vt] $group]]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty [file join $lib_dir $macro.lib]
}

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
