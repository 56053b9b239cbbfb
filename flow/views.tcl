# Hand-off views of the routed block
# Each corner is written in a session of its own, with only that corner's cells loaded,
# so that no delay of the other corner reaches the model. The SS session also writes
# the abstract.

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
set corner [string tolower $flow_corner]
set view_dir $::env(FLOW_VIEWS)
file mkdir $view_dir

# Read the functional constraints behind the built tree, without the boundary's
# driving cell: the block's user drives the ports with cells of its own, and the
# driving cell's delay would otherwise count into every arc of the model
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)].spef

set model [file join $view_dir $::env(FLOW_TOP)_$corner.lib]
write_timing_model -library_name $::env(FLOW_TOP)_$corner $model
puts "views: timing model at $flow_corner in $model"

if {$corner eq "ss"} {
  set abstract [file join $view_dir $::env(FLOW_TOP).lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: abstract in $abstract"

  # Write each mode's constraints as resolved on the final netlist, driving cells
  # included, each mode read into a mode of its own
  set constraint_dir [file dirname $::env(FLOW_SDC)]
  foreach mode {func shift capture} {
    read_sdc -mode handoff_$mode [file join $constraint_dir $mode.sdc]
    set_mode handoff_$mode
    set sdc [file join $view_dir $::env(FLOW_TOP)_$mode.sdc]
    write_sdc $sdc
    puts "views: $mode constraints in $sdc"
  }
}
