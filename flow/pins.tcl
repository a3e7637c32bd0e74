set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# WEST EDGE, LANES
# Lane 0 is at the south. Each lane's 35 pins are centred in its quarter of
# the edge with the forwarded clock in the middle, so the capture flops sit
# close to the mean clock arrival.
set lane_pitch 0.96
set quarter [expr {($core_top - $core_bottom) / 4.0}]

for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit 31} {$bit >= 16} {incr bit -1} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  lappend names lane${lane}_valid lane${lane}_clk lane${lane}_marker
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend names "lane${lane}_data\[$bit\]"
  }
  set centre [expr {$core_bottom + ($lane + 0.5) * $quarter}]
  set index 0
  foreach name $names {
    set y [expr {$centre + ($index - 17) * $lane_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}

# EAST EDGE, BURST OUTPUT
# Within the 60 um below the buffer row, next to the output FIFO.
set names {out_ready out_valid out_sop out_eop out_error}
for {set bit 4} {$bit >= 0} {incr bit -1} {
  lappend names "out_channel\[$bit\]"
}
for {set bit 8} {$bit >= 0} {incr bit -1} {
  lappend names "out_bytes\[$bit\]"
}
for {set bit 127} {$bit >= 0} {incr bit -1} {
  lappend names "out_data\[$bit\]"
}
set out_pitch 0.384
set y [expr {$core_top - 84.0 - 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $out_pitch}]
}

# SOUTH EDGE, CLOCKS, RESET, RING AND SCAN
# core_clk is the root of the core tree in the middle of the edge. The other
# pins run west from it, the reset first.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary

set names {rst_n ring_clk ring_in_valid}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend names "ring_in_data\[$bit\]"
}
lappend names ring_out_valid
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend names "ring_out_data\[$bit\]"
}
lappend names scan_en
for {set chain 0} {$chain < 13} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pitch 0.96
set x [expr {$middle - 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x - $south_pitch}]
}
