# CELL AREA AFTER THE SCAN SWAP
# Every plain flip-flop is counted at the area of the scan flop that replaces
# it after the floorplan, so the outline already holds the scan netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
    incr scan_flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# The die is 3:2 with its long edges north and south, and the core sits a
# fixed margin inside it. Taps are estimated from the rows and the platform's
# tap distance of 25 um, and the size is solved again with them.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set tap_total 0.0

for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set die_height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $core_area))) / 3.0}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set tap_total [expr {$rows * (2 + ceil($core_width / 25.0)) * $tap_area}]
}

set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set derived_core [format "%.3f %.3f" $core_width $core_height]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze, and a later RTL change keeps it as
# long as its cells fit within one point of the target utilization.
if {[info exists ::env(FROZEN_CORE_UM)]} {
  lassign $::env(FROZEN_CORE_UM) core_width core_height
  set frozen_utilization [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
  if {$frozen_utilization > $::env(TARGET_UTILIZATION) + 1.0} {
    utl::error FLW 960 [format "the frozen core of %s um would be %.2f%% utilized" $::env(FROZEN_CORE_UM) $frozen_utilization]
  }
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_flops %d" $scan_flops]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_area_um2 %.1f" $tap_total]
puts $report "derived_core_um $derived_core"
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
