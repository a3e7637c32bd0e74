read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO TABLE
# With ECO_TABLE set, the list also says which spares a metal-only change
# used and the function that each took.
set used_functions [dict create]
if {[info exists ::env(ECO_TABLE)]} {
  source $::env(ECO_TABLE)
  foreach row $eco_cells {
    dict set used_functions [lindex $row 0] [lindex $row 1]
  }
}

# SPARE LIST
# One line a spare cell, in group order: the input of a metal-only change.
set rows {}
set mismatched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
    continue
  }
  set tie_net ""
  set clock_net ""
  set connected 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_net [$net getName]
    } elseif {[string match *_tie_lo [$net getName]]} {
      set tie_net [$net getName]
    } elseif {$kind ne "tie"} {
      set connected 1
    }
  }
  set box [$inst getBBox]
  set row [list $name $group $kind [[$inst getMaster] getName] \
    [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
    [$inst getOrient] [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $tie_net $clock_net]

  # A spare is used when a pin other than its clock leaves the tie net, and
  # the table must say so too.
  if {[info exists ::env(ECO_TABLE)]} {
    set used [dict exists $used_functions $name]
    if {$used != $connected} {
      lappend mismatched $name
    }
    lappend row [expr {$used ? "yes" : "no"}] \
      [expr {$used ? "\"[string map {\" \"\"} [dict get $used_functions $name]]\"" : ""}]
  }
  lappend rows $row
}
if {[llength $mismatched] > 0} {
  utl::error FLW 966 "[llength $mismatched] spares connected without a table row, or listed and still tied: [lrange $mismatched 0 4]"
}
if {[info exists ::env(ECO_TABLE)] && [llength [lsearch -all -index end-1 $rows yes]] != [dict size $used_functions]} {
  utl::error FLW 967 "the table lists [dict size $used_functions] spares, the database has [llength [lsearch -all -index end-1 $rows yes]]"
}
if {[llength $rows] == 0} {
  utl::error FLW 964 "no spare cell in $::env(STAGE_DB)"
}

set out [open $::env(SPARE_LIST) w]
puts $out "name,group,kind,master,x_um,y_um,orient,status,dont_touch,tie_net,clock_net[expr {[info exists ::env(ECO_TABLE)] ? {,used,function} : {}}]"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
utl::info FLW 965 "[llength $rows] spare cells listed in $::env(SPARE_LIST)"
