# Power of a trial layout on a sign-off run's workload

# Read the kit at TT and the layout with its parasitics
source [file join [file dirname [info script]] kit.tcl]
read_kit_lefs
read_kit_liberty TT
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Take the port constraints and the switching activity of the sign-off run's workload
# Nets that the run's netlist lacks, such as new clock buffers' outputs, are propagated.
set run $::env(POWER_RUN)
source [file join $run power ports.sdc]
namespace eval ::so {}
source [file join $run activity activity.tcl]
report_power -digits 5

# Sum the standard cells by group
set groups [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|DECAP|TAP)} $master]} {
    continue
  }
  if {[string match hold* $name]} {
    set group hold
  } elseif {[regexp {^(clkbuf|core_clk|phy_clk|hclk_)} $name]} {
    set group clock
  } elseif {[string match ICG* $master]} {
    set group gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set group register
  } elseif {[string match fake* $master]} {
    set group macro
  } else {
    set group other
  }
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
dict for {group watts} $groups {
  puts [format "layout_power: %-8s %8.4f mW" $group [expr {$watts * 1e3}]]
}
