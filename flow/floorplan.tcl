set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

# Finds the one macro whose name, without escapes, matches a regular expression.
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 900 "[llength $found] macros match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# PACKET BUFFER ROW
# Eight banks along the north edge from x = 30 um to the east edge, as four
# pairs whose pin edges face a channel of 15 um, or more where the rows
# left between the halos would be under 14 um and get no taps. The west macro of a pair is
# R180 and the east one MX, which puts the address and control pins at the
# south end of the channel. Spare width goes between the pairs where it
# leaves at least 15 um, so that the rows there get taps: between all pairs
# if it can, else between the middle two. A smaller spare widens the
# channels. Each macro is snapped to the site grid, which may cost a site.
set buffer_width 16.72
set buffer_height 84.0
set row_start 30.0
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {max(15.0, 14.0 + 2.0 * $halo + 2.0 * $site_width)}]
set spare [expr {$core_right - $row_start - 8 * $buffer_width - 4 * $channel - 8 * $site_width}]
if {$spare < 0} {
  utl::error FLW 901 "the core is [format %.1f [expr {-$spare}]] um too narrow for the buffer row"
}
set pair_gaps {0.0 0.0 0.0}
if {$spare >= 45.0} {
  set gap [expr {floor($spare / 3.0 / $site_width) * $site_width}]
  set pair_gaps [list $gap $gap $gap]
} elseif {$spare >= 15.0} {
  set pair_gaps [list 0.0 [expr {floor($spare / $site_width) * $site_width}] 0.0]
} else {
  set channel [expr {floor(($channel + $spare / 4.0) / $site_width) * $site_width}]
}
set buffer_y [expr {$core_top - $buffer_height}]

# Both orientations flip the macro's height, so its M4 pins come to lie on
# tracks only where the flipped pin centre does. The row drops to the
# highest such place.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_pitch [expr {double($track_step) / $dbu}]
set bank_master [[find_macro $block {^g_bank\[0\]\.u_bank\.}] getMaster]
set pin_box [[lindex [[$bank_master findMTerm clk] getMPins] 0] getBBox]
set pin_centre [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set flip_offset [expr {$buffer_height - $pin_centre - $track_origin}]
set buffer_y [expr {floor(($buffer_y + $flip_offset) / $track_pitch) * $track_pitch - $flip_offset}]

# Pairs that abut keep 72 nm apart, off the site grid, because their M4
# obstructions are wide metal, which needs 72 nm of spacing.
set abut_gap 0.072
set x $row_start
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [find_macro $block "^g_bank\\\[$bank\\\]\\.u_bank\\."]
  if {$bank % 2 == 1 || $bank == 0 || [lindex $pair_gaps [expr {$bank / 2 - 1}]] > 0} {
    set x [expr {ceil($x / $site_width) * $site_width}]
  }
  place_macro -macro_name [$inst getName] -orientation [expr {$bank % 2 ? "MX" : "R180"}] \
    -location [list $x $buffer_y] -exact
  if {$bank % 2 == 0} {
    set x [expr {$x + $buffer_width + $channel}]
  } elseif {$bank < 7} {
    set gap [lindex $pair_gaps [expr {$bank / 2}]]
    set x [expr {$x + $buffer_width + ($gap > 0 ? $gap : $abut_gap)}]
  }
}

# TWO-PORT MACROS
# Along the south edge east of the middle, pins facing west, with the room
# between them shared out evenly so that each pin edge has its own channel.
set two_port [list \
  [find_macro $block {^u_page_link\.}] \
  [find_macro $block {^u_burst_desc\.}] \
  [find_macro $block {^u_stats\.u_stat_ram0\.}] \
  [find_macro $block {^u_stats\.u_stat_ram1\.}]]
set middle [expr {($core_left + $core_right) / 2.0}]
set used 0.0
foreach inst $two_port {
  set used [expr {$used + double([[$inst getMaster] getWidth]) / $dbu}]
}
set gap [expr {($core_right - $middle - $used) / [llength $two_port]}]
if {$gap < 15.0} {
  utl::error FLW 902 "two-port macros get channels of [format %.1f $gap] um, 15 um needed"
}

# The M4 pins on the west edge are 24 nm wide. Each macro goes to the
# nearest site from which its pins lie midway between M5 tracks, so that no
# pin invites a via from M5 on its own track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {double($m5_origin) / $dbu}]
set m5_pitch [expr {double($m5_step) / $dbu}]
set x $middle
foreach inst $two_port {
  set x [expr {$x + $gap}]
  set pin_box [[lindex [[[$inst getMaster] findMTerm wclk] getMPins] 0] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set best ""
  for {set step -4} {$step <= 4} {incr step} {
    set candidate [expr {[snap $x $site_width] + $step * $site_width}]
    set phase [expr {fmod($candidate + $pin_x - $m5_origin, $m5_pitch) / $m5_pitch}]
    set cost [expr {abs($phase - 0.5) * 100.0 + abs($step)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  set x [lindex $best 1]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $core_bottom] -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

# PIN ACCESS OF THE TWO-PORT MACROS
# The router would reach some M4 pins with a via from M5 just inside the
# macro, and the M4 patch that the via needs shorts the macro's supply rail
# behind the pin. M5 is closed over the pin column, so that every pin is
# entered on M4 from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $two_port {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.036 * $dbu)}] [$box yMin] \
    [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}

# TWO-PORT WRAPPERS
# The placer would pull a wrapper's registers to the far side of its macro,
# towards the scheduler, and its wires would then run round the macro and
# into the pins from inside it. Each wrapper is held in its channel on the
# pin side, from the macro's west edge back to half the channel's width.
foreach inst $two_port {
  set wrapper [regsub {\.g_[0-9]+\.u_ram$} [$inst getName] {}]
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block ${wrapper}_region]
  odb::dbBox_create $region [expr {[$box xMin] - round($gap / 2.0 * $dbu)}] [$box yMin] \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMax] + round(10.0 * $dbu)}]
  set group [odb::dbGroup_create $region ${wrapper}_cells]
  set members 0
  foreach cell [$block getInsts] {
    if {[string first "${wrapper}." [$cell getName]] == 0 && ![[$cell getMaster] isBlock]} {
      $group addInst $cell
      incr members
    }
  }
  utl::info FLW 905 "$wrapper held west of its macro, $members cells"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# LANE REGIONS
# Each lane's domain is held beside its own pins in the west strip. A region
# is centred on the lane's pins, covers them and is sized for
# half density, within the lane's quarter of the edge.
set strip_right [expr {$row_start - 2.0}]
set strip_width [expr {$strip_right - $core_left}]
set quarter [expr {($core_top - $core_bottom) / 4.0}]

for {set lane 0} {$lane < 4} {incr lane} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_lane${lane}.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 903 "no instance found under u_lane$lane"
  }

  set pin_low 1e9
  set pin_high -1e9
  foreach bterm [$block getBTerms] {
    if {[string match "lane${lane}_*" [$bterm getName]]} {
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set pin_low [expr {min($pin_low, double([$pin_box yMin]) / $dbu)}]
      set pin_high [expr {max($pin_high, double([$pin_box yMax]) / $dbu)}]
    }
  }
  set pin_y [expr {($pin_low + $pin_high) / 2.0}]
  set height [expr {max($pin_high - $pin_low + 4.0, 2.0 * $area / $strip_width)}]
  set quarter_bottom [expr {$core_bottom + $lane * $quarter}]
  set bottom [expr {max($quarter_bottom, $pin_y - $height / 2.0) - $core_bottom}]
  set bottom [expr {$core_bottom + ceil($bottom / $row_height) * $row_height}]
  set top [expr {min($quarter_bottom + $quarter, $bottom + $height) - $core_bottom}]
  set top [expr {$core_bottom + floor($top / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block lane${lane}_region]
  odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($strip_right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_domain]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 904 [format "lane %d region %.1f to %.1f um, %d cells of %.0f um2" \
    $lane $bottom $top [llength $members] $area]
}
