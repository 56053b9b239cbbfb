# Kit views for a fresh session

# Read the technology, the cells of every threshold class and the macros' abstracts
proc read_kit_lefs {} {
  set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
    read_lef [file join $lef_dir $macro.lef]
  }
}

# Read the cells of every threshold class at one corner, and the macros' only timing view
proc read_kit_liberty {corner} {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      read_liberty [file join $lib_dir asap7sc7p5t_[string map [list % $vt @ $corner] $group]]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
    read_liberty [file join $lib_dir $macro.lib]
  }
}
