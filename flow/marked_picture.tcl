# Picture of a final layout with groups of cells marked
#
# PICTURE_MARKS lists pairs of an instance name pattern and a highlight colour group,
# marked in that order over macros and cell outlines.

source [file join [file dirname [info script]] .. scripts kit.tcl]
read_kit_lefs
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
