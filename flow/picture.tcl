foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# About 640 pixels across the die. Cells and macros only, since wires and
# straps would hide the placement at this scale.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 640.0}] $::env(IMAGE)
