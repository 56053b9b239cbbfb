# Hand-off views of the routed block

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOW_IN)
set corner [string tolower $flow_corner]
set mode $::env(FLOW_MODE)
set view_dir $::env(FLOW_VIEWS)
set constraint_dir [file dirname $::env(FLOW_SDC)]
file mkdir $view_dir

# Read the mode's constraints behind the built tree, without the boundary's driving
# cell: the block's user drives the ports with cells of its own, and the driving
# cell's delay would otherwise count into every arc of the model
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [file join $constraint_dir $mode.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_IN)].spef

# Write the timing model
# Each mode and corner is written in a session of its own, because a model written with
# several corners loaded takes the slow delays into the fast view and hides hold misses.
set library $::env(FLOW_TOP)_${mode}_$corner
set model [file join $view_dir $library.lib]
write_timing_model -library_name $library $model
puts "views: timing model of $mode at $flow_corner in $model"

if {$corner eq "ss" && $mode eq "func"} {
  # Write the abstract
  set abstract [file join $view_dir $::env(FLOW_TOP).lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: abstract in $abstract"

  # Write each mode's constraints as resolved on the final netlist, driving cells
  # included, each mode read into a mode of its own
  foreach written_mode {func shift capture} {
    read_sdc -mode handoff_$written_mode [file join $constraint_dir $written_mode.sdc]
    set_mode handoff_$written_mode
    set sdc [file join $view_dir $::env(FLOW_TOP)_$written_mode.sdc]
    write_sdc $sdc
    puts "views: $written_mode constraints in $sdc"
  }
}
