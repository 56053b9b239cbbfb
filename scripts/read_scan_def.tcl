# Scan DEF read-back

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(VIEW_DEF)

# Add the chains to the routed design
read_def -incremental $::env(VIEW_SCAN_DEF)
set chains [[[ord::get_db_block] getDft] getScanChains]
puts "read_scan_def: [llength $chains] chains"
