read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE LIST
# One line a spare cell, in group order: the input of a metal-only change.
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
    continue
  }
  set tie_net ""
  set clock_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net [$net getName]
    } elseif {[string match *_tie_lo [$net getName]]} {
      set tie_net [$net getName]
    }
  }
  set box [$inst getBBox]
  lappend rows [list $name $group $kind [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $tie_net $clock_net]
}
if {[llength $rows] == 0} {
  utl::error FLW 964 "no spare cell in $::env(STAGE_DB)"
}

set out [open $::env(SPARE_LIST) w]
puts $out "name,group,kind,master,x_um,y_um,orient,status,dont_touch,tie_net,clock_net"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
utl::info FLW 965 "[llength $rows] spare cells listed in $::env(SPARE_LIST)"
