# Power of a trial layout on a sign-off run's workload

# Read the kit at TT and the layout with its parasitics
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef [file join $lef_dir $macro.lef]
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                 SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % $vt] $group]]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_liberty [file join $lib_dir $macro.lib]
}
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
