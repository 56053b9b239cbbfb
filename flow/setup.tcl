# Technology and libraries

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

# Floorplan and closure settings of a derivative
# FLOW_PLAN names a settings file that sets entries of the array plan. A stage takes an
# entry's value where the file sets it, and release 1.0's value, given where it is read,
# where the file sets none or where no file is named.
array set ::plan {}
if {[info exists ::env(FLOW_PLAN)] && $::env(FLOW_PLAN) ne ""} {
  source $::env(FLOW_PLAN)
}
proc plan {name default} {
  if {[info exists ::plan($name)]} {
    return $::plan($name)
  }
  return $default
}

# Read the technology, cell and macro views
set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
# A plan may name another row-buffer macro
set macro_masters [list [plan row_master fakeregfile_128x64] fakeram7_64x28]
foreach macro $macro_masters {
  read_lef [file join $lef_dir $macro.lef]
}

# Read the slow corner (SS, 0.63 V, 100 C) for every threshold flavour, or the corner
# that FLOW_CORNER names (FF for the fast views)
set flow_corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set flow_corner $::env(FLOW_CORNER)
}
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % $vt @ $flow_corner] $group]]
  }
}
foreach macro $macro_masters {
  read_liberty [file join $lib_dir $macro.lib]
}

# Bar the cells that synthesis bars, so repairs keep to the same set. The scan flops
# stay free because the scan stage and the repairs size them. A plan may free some of
# the barred cells again, such as the delay cells for hold repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
foreach pattern [plan free_cells {}] {
  unset_dont_use [get_lib_cells $pattern]
}

# Load the previous stage and the functional constraints
proc load_stage {} {
  read_db $::env(FLOW_IN)
  read_sdc $::env(FLOW_SDC)
  source [file join $::platform_dir setRC.tcl]
}

# Save a stage as a database and as DEF
proc save_stage {} {
  write_db $::env(FLOW_ODB)
  write_def $::env(FLOW_DEF)
  puts "saved $::env(FLOW_ODB) and $::env(FLOW_DEF)"
}
