set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set pitch 20.0

# GROUP CONTENTS
# Two rows of cells. The kit has no 2:1 multiplexer, so AO22 stands in for
# it, with one of the group's inverters on the select.
set flop_row {SDFHx1 XOR2x1 TIELOx1 AO22x1}
set gate_row {INVx1 NAND2x1 NOR2x1 AOI22x1 BUFx2 OAI21x1 NOR2x1 NAND2x1 INVx1}
set suffix _ASAP7_75t_L
set kind_names {SDFHx1 flop XOR2x1 xor2 TIELOx1 tie AO22x1 ao22 INVx1 inv NAND2x1 nand2 NOR2x1 nor2
  AOI22x1 aoi22 BUFx2 buf OAI21x1 oai21}

# KEEP-OUT BOXES
# Macros with the halo that the tap step leaves free of rows, and placement
# blockages, in um.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keep_out {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lappend macros [list $x0 $y0 $x1 $y1]
  lappend keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# LANE STRIPS
set lane_boxes {}
foreach region [$block getRegions] {
  if {[regexp {^lane[0-9]+_region$} [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend lane_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
if {[llength $lane_boxes] != 4} {
  utl::error FLW 960 "[llength $lane_boxes] lane regions found, 4 expected"
}
set strip_right 0.0
foreach box $lane_boxes {
  set strip_right [expr {max($strip_right, [lindex $box 2])}]
}

# CHANNELS
# Macros whose vertical spans overlap form a row. Each gap between
# neighbours of a row that is narrower than 40 um is a channel and gets its
# own columns of groups, one for each 24 um of width or part of it, since
# grid columns fall into only some channels.
set channels {}
set sorted [lsort -real -index 0 $macros]
foreach left $sorted {
  lassign $left lx0 ly0 lx1 ly1
  set nearest ""
  foreach right $sorted {
    lassign $right rx0 ry0 rx1 ry1
    if {$rx0 < $lx1 || $ry0 >= $ly1 || $ly0 >= $ry1} {
      continue
    }
    if {$nearest eq "" || $rx0 < [lindex $nearest 0]} {
      set nearest $right
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest rx0 ry0 rx1 ry1
  if {$rx0 - $lx1 >= 2.0 && $rx0 - $lx1 < 40.0} {
    lappend channels [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
  }
}

# SITES
# The grid divides the core into equal cells no wider than the pitch, with a
# point at the centre of each. The west strip, where the lane domains lie,
# gets two staggered columns of groups instead. Its spare flops are on
# core_clk, like the synchronizers and read pointers there, because a lane
# fix clocked by its own lane clock would move that lane's flop balance.
# Strip and channel groups come first, and grid points in the strip are
# left out.
set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
set grid_x [expr {($core_right - $core_left) / $columns}]
set grid_rows [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
set grid_y [expr {($core_top - $core_bottom) / $grid_rows}]
set points {}
foreach side {0.25 0.75} offset {0.0 0.5} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set y [expr {$core_bottom + ($row + 0.25 + $offset) * $grid_y}]
    lappend points [list [expr {$core_left + $side * ($strip_right - $core_left)}] $y strip]
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set across [expr {int(ceil(($x1 - $x0) / 24.0))}]
  set down [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  for {set i 0} {$i < $across} {incr i} {
    for {set j 0} {$j < $down} {incr j} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $across}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $down}] channel]
    }
  }
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * $grid_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $grid_y}]
    if {$x > $strip_right} {
      lappend points [list $x $y grid]
    }
  }
}

# PLACEMENT
# A group is two rows high, centred on its point and snapped to rows and
# sites. A point whose group would overlap a keep-out box, the core edge or
# a group already placed is skipped.
# TAP PLACES
# The tap step leaves whole any row that already holds a placed cell, and
# drops a tap that a placed cell covers. Taps are therefore inserted once
# here, which cuts the rows round the macros, and removed again, and the
# groups keep clear of their places.
source $::env(TAPCELL_TCL)
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    lappend tap_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    odb::dbInst_destroy $inst
  }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}

proc row_under {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach row [dict get $rows $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

proc row_width {masters suffix} {
  set width 0
  foreach name $masters {
    incr width [[[ord::get_db] findMaster $name$suffix] getWidth]
  }
  return $width
}

set group_width [expr {double(max([row_width $flop_row $suffix], [row_width $gate_row $suffix])) / $dbu}]
set placed_boxes {}
set group_index 0
set skipped 0
set spare_flops 0
set core_clk [[$block findBTerm core_clk] getNet]
set shifts {0}
for {set step 1} {$step <= 40} {incr step} {
  lappend shifts -$step $step
}
set last_row [expr {int(round(($core_top - $core_bottom) / $row_height)) - 2}]
foreach point $points {
  lassign $point px py origin
  set centre_row [expr {min(int(floor(($py - $core_bottom) / $row_height)), $last_row)}]
  set centre [expr {$core_left + round(($px - $group_width / 2.0 - $core_left) / $site_width) * $site_width}]

  # A grid point in a keep-out box or a channel moves to the nearest free
  # rows of its own grid cell. Without that, the band between the bank row
  # and the grid row below it had no group within 15 um.
  set row_steps {0}
  if {$origin eq "grid"} {
    for {set step 1} {$step < $grid_y / 2.0 / $row_height - 1} {incr step} {
      lappend row_steps -$step $step
    }
  }
  set found 0
  foreach row_step $row_steps {
    set row_index [expr {$centre_row + $row_step}]
    if {$row_index < 0 || $row_index > $last_row} {
      continue
    }
    set y0 [expr {$core_bottom + $row_index * $row_height}]
    foreach shift $shifts {
      set x0 [expr {$centre + $shift * $site_width}]
      set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + 2.0 * $row_height}]]
      set margin [list [expr {$x0 - 1.0}] [expr {$y0 - $row_height}] [expr {$x0 + $group_width + 1.0}] \
        [expr {$y0 + 3.0 * $row_height}]]
      set group_rows {}
      foreach row_offset {0 1} {
        lappend group_rows [row_under $rows [expr {round(($y0 + $row_offset * $row_height) * $dbu)}] \
          [expr {round($x0 * $dbu)}] [expr {round(($x0 + $group_width) * $dbu)}]]
      }
      if {[lsearch $group_rows ""] < 0 && ![overlaps $box $keep_out] && ![overlaps $box $tap_boxes] \
          && ![overlaps $margin $placed_boxes] && ($origin ne "grid" || ![overlaps $box $channels])} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    incr skipped
    continue
  }
  lappend placed_boxes $box

  set group [format spare_g%03d $group_index]
  incr group_index
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  set used [dict create]
  foreach masters [list $flop_row $gate_row] row $group_rows {
    set x [expr {round($x0 * $dbu)}]
    foreach name $masters {
      set master [$db findMaster $name$suffix]
      set kind [dict get $kind_names $name]
      dict incr used $kind
      set inst [odb::dbInst_create $block $master ${group}_${kind}_[dict get $used $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      if {$kind eq "flop"} {
        incr spare_flops
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie"} {
          $iterm connect $tie_net
        } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $core_clk
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }

      # The flop takes its dont_touch only after the clock tree is built.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
}
utl::info FLW 961 "$group_index spare groups with $spare_flops flops placed, $skipped points skipped, [llength $channels] channels"
if {$group_index != $::env(SPARE_GROUPS) || $spare_flops != $::env(SPARE_FLOPS)} {
  utl::error FLW 963 "$group_index groups and $spare_flops flops, $::env(SPARE_GROUPS) and $::env(SPARE_FLOPS) planned"
}
