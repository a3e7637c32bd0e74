set failures 0

# Prints a CHECK line and up to 20 of the problems found.
proc verdict {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "CHECK PASS $name"
    return
  }
  incr failures
  puts "CHECK FAIL $name: [llength $problems] found, such as [lindex $problems 0]"
  foreach problem [lrange $problems 0 19] {
    puts "  - $problem"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The mode's own file is read again, so that a name which matches nothing in
# the placed netlist shows as a warning of the timer.
if {[info exists ::env(MODE_SDC)]} {
  utl::teeStringBegin
  read_sdc $::env(MODE_SDC)
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing|is empty)} $line]} {
      lappend problems [string trim $line]
    }
  }
  verdict "constraints match the netlist ($::env(MODE_SDC))" $problems

  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
      lappend problems $text
    }
  }
  verdict "check_setup ($::env(MODE_SDC))" $problems
}

# MACROS
# Placed and locked, inside the core, on the manufacturing grid and clear of
# each other.
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 12} {
  lappend problems "[llength $macros] macros, 12 expected"
}
verdict "macro placement" $problems

# SUPPLIES
# Every supply pin is on the net of its kind.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
    if {$net == "NULL" || [$net getName] != $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
verdict "supply pins connected" $problems

# The grid is checked on the floorplan, where taps and macros are placed and
# the cells are not yet, and again on every legal placement.
if {[info exists ::env(CHECK_GRID)]} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    set problems {}
    if {$status} {
      lappend problems $message
    }
    foreach line [split $log "\n"] {
      if {[regexp {WARNING PSM} $line]} {
        lappend problems [string trim $line]
      }
    }
    verdict "power grid $net" $problems
  }
}

exit [expr {$failures > 0}]
