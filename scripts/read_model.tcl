# Timing model read-back in a top

set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
puts "read_model: $model with $::env(VIEW_LEF) at $corner"

# Read the kit's technology and cells and the block's abstract
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $::env(VIEW_LEF)

# Read the corner's flops for the top and the block's model
read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
read_liberty $model

# Link the top
read_verilog $::env(VIEW_TOP_NETLIST)
link_design views_top
set block_cell [get_cells u_block]
puts "read_model: u_block is [get_property $block_cell ref_name] from [get_name [get_property [get_lib_cells -of_objects $block_cell] library]]"

# Compare the abstract's pins with the model's
set master [[ord::get_db] findMaster [get_property $block_cell ref_name]]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    lappend lef_pins [$mterm getName]
  }
}
set model_pins {}
foreach pin [get_pins -of_objects $block_cell] {
  lappend model_pins [get_property $pin lib_pin_name]
}
set missing 0
foreach name $lef_pins {
  if {$name ni $model_pins} {
    puts "read_model: FAIL abstract pin $name has no pin in the model"
    incr missing
  }
}
foreach name $model_pins {
  if {$name ni $lef_pins} {
    puts "read_model: FAIL model pin $name has no pin in the abstract"
    incr missing
  }
}
puts "read_model: [llength $lef_pins] abstract pins, [llength $model_pins] model pins, $missing unmatched"

# Take the mode's clocks from its written constraints
set channel [open $::env(VIEW_SDC)]
foreach line [split [read $channel] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $channel
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts "read_model: clocks $clock_names"

# Propagate the clocks, so that the model's own clock tree delays count
set_propagated_clock [all_clocks]

# Time each probe from or to ports, with no delay outside the block
set_load 5 [all_outputs]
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
puts "read_model: done"
