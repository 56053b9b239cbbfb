# Overview picture

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lef_dir [file join $platform_dir lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(PICTURE_DEF)

# Show macros and cell outlines without metal
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Colour the units: the compactor, the clock entry with its OCCs and trunks, the AHB registers
select -type Inst -name u_compactor.* -highlight 2
select -type Inst -name u_occ_* -highlight 0
select -type Inst -name *_trunk* -highlight 0
select -type Inst -name *_clk_h* -highlight 0
select -type Inst -name u_regs.* -highlight 4
gui::clear_selections

# Give the die as the area, because an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1400 $::env(PICTURE_PNG)
