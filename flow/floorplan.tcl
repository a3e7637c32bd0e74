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

set x $row_start
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [find_macro $block "^g_bank\\\[$bank\\\]\\.u_bank\\."]
  set x [expr {ceil($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -orientation [expr {$bank % 2 ? "MX" : "R180"}] \
    -location [list $x $buffer_y] -exact
  if {$bank % 2 == 0} {
    set x [expr {$x + $buffer_width + $channel}]
  } elseif {$bank < 7} {
    set x [expr {$x + $buffer_width + [lindex $pair_gaps [expr {$bank / 2}]]}]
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
set x $middle
foreach inst $two_port {
  set x [expr {$x + $gap}]
  place_macro -macro_name [$inst getName] -orientation R0 \
    -location [list [snap $x $site_width] $core_bottom] -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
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
