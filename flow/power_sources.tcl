# Prints the [power] sources of the sign-off configuration: the points where
# a parent's M8 straps, 20 um apart for each net, cross the block's M7 power
# pins. VDD lands at y = 10, 30, 50 um and so on, VSS at y = 20, 40, 60 um.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]
set output [open $::env(SOURCES) w]

foreach net {VDD VSS} first {10.0 20.0} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set bottom [ord::dbu_to_microns [$wire yMin]]
      set top [ord::dbu_to_microns [$wire yMax]]
      for {set y $first} {$y <= $top} {set y [expr {$y + 20.0}]} {
        if {$y >= $bottom} {
          lappend points [list $y $x]
        }
      }
    }
  }
  set rows {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lassign $point y x
    lappend rows [format {["M7", %.3f, %.1f]} $x $y]
  }
  puts $output "sources.$net = \[\n  [join $rows ",\n  "]\n\]"
}
close $output
