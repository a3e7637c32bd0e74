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
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# The macros show by their M4 blockage, which no standard cell has.
gui::set_display_controls "Layers/M4" visible true

# UNITS
# One highlight group per unit, in the order of the GUI's eight highlight
# colours. Buffers added by the clock trees and by repair belong to no unit
# and stay dark.
set units {
  lanes      #00ff00 {u_lane*}
  "deskew, slot demux" #ffff00 {u_deskew* u_slot*}
  framer     #00ffff {u_framer*}
  delineator #ff00ff {u_gfp*}
  assembler  #ff0000 {u_assembler* g_bank* u_page_link* u_burst_desc*}
  scheduler  #008000 {u_scheduler*}
  statistics #800080 {u_stats*}
  ring       #0000ff {u_ring*}
}

set rules {}
set group 0
foreach {label colour patterns} $units {
  foreach pattern $patterns {
    lappend rules $pattern $group
  }
  set count($group) 0
  incr group
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {pattern group} $rules {
    if {[string match $pattern $name]} {
      gui::highlight_inst $name $group
      incr count($group)
      break
    }
  }
}

# A unit without cells means a renamed instance, and the picture would
# silently leave it out.
set group 0
foreach {label colour patterns} $units {
  puts [format "unit %-20s %6d cells" $label $count($group)]
  if {$count($group) == 0} {
    error "no cells match $patterns"
  }
  incr group
}

# SPARE GROUPS
# Spare cells belong to no unit. Each group is marked by a white cross at
# the centre of its cells.
set spare_sums [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> spare_group]} {
    continue
  }
  set box [$inst getBBox]
  lassign [expr {[dict exists $spare_sums $spare_group] ? [dict get $spare_sums $spare_group] : {0 0 0}}] sum_x sum_y cells
  dict set spare_sums $spare_group [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [incr cells]]
}
dict for {spare_group sums} $spare_sums {
  lassign $sums sum_x sum_y cells
  gui::add_label [ord::dbu_to_microns [expr {round($sum_x / $cells)}]] \
    [ord::dbu_to_microns [expr {round($sum_y / $cells)}]] + center #ffffff 14
}
puts [format "spare groups %d" [dict size $spare_sums]]

# LEGEND
# Two rows of four in a strip below the die, and the spare mark.
set strip 16.0
set column [expr {$width / 4.0}]
set index 0
foreach {label colour patterns} $units {
  set x [expr {4.0 + ($index % 4) * $column}]
  set y [expr {-4.5 - ($index / 4) * 7.0}]
  gui::add_label $x $y $label "left center" $colour 11
  incr index
}

gui::add_label [expr {$width - 36.0}] -11.5 "+ spares" "left center" #ffffff 11

save_image -area [list 0 -$strip $width $height] -resolution [expr {$width / 640.0}] $::env(IMAGE)
