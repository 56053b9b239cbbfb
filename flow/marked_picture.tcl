# Picture of a final layout with groups of cells marked
#
# PICTURE_MARKS lists pairs of an instance name pattern and a highlight colour group,
# marked in that order over macros and cell outlines.

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(PICTURE_DEF)

# Show macros and cell outlines without metal
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

foreach {pattern group} $::env(PICTURE_MARKS) {
  select -type Inst -name $pattern -highlight $group
}
gui::clear_selections

# Give the die as the area, because an offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1400 $::env(PICTURE_PNG)
