read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc fail {text} {
  note "ECO FAIL $text"
  exit 1
}

# ECO TABLE
if {[catch {source $::env(ECO_TABLE)} message]} {
  fail "$::env(ECO_TABLE) cannot be read: $message"
}
if {![info exists eco_nets] || ![info exists eco_cells] || [llength $eco_cells] == 0} {
  fail "$::env(ECO_TABLE) gives no eco_nets or no eco_cells"
}
if {![info exists eco_reconnect]} {
  set eco_reconnect {}
}

# REGISTERS BY RTL NAME
# Synthesis appends the register's kind to its name after a dollar sign,
# and the database keeps the brackets of bit indices escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[set cut [string first {$} $name]] > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    fail "register $name not found, or found more than once"
  }
  return [lindex [dict get $registers $name] 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# FUNCTIONAL NETS
set functional [dict create]
dict for {name query} $eco_nets {
  lassign $query kind object detail
  switch $kind {
    qn {
      set net [pin_net [register $object] QN]
    }
    inverted_qn {
      set inverters {}
      foreach iterm [[pin_net [register $object] QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
          lappend inverters $inst
        }
      }
      if {[llength $inverters] != 1} {
        fail "$name: [llength $inverters] inverters on the QN of $object, one expected"
      }
      set net [pin_net [lindex $inverters 0] Y]
    }
    named {
      set net [$block findNet $object]
      if {$net eq "NULL"} {
        fail "$name: net $object not found"
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[$iterm getInst] getMaster]
        }
      }
      if {[llength $drivers] != 1 || ![string match $detail* [[lindex $drivers 0] getName]]} {
        fail "$name: $object is not driven by one $detail"
      }
    }
    default {
      fail "$name: unknown query $kind"
    }
  }
  dict set functional $name $net
  note [format "net   %-18s %-24s %s %s" $name [$net getName] $kind $object]
}

# SPARE CELLS AS PLACED
# Each used cell is a spare with dont_touch, each listed input is still on
# its group's tie net, and each listed output is open.
set used_cells {}
set tie_nets [dict create]
foreach row $eco_cells {
  lassign $row name function pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    fail "$name is not a spare cell of the database"
  }
  set tie [$block findNet ${group}_tie_lo]
  if {![$inst isDoNotTouch] || $tie eq "NULL" || ![$tie isDoNotTouch]} {
    fail "$name or ${group}_tie_lo has no dont_touch"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin"
    }
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$tie getName])} {
      fail "$name/$pin is not on ${group}_tie_lo"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "$name/$pin is not open"
    }
  }
  lappend used_cells $inst
  dict set tie_nets $group $tie
}

# NEW NETS
# Every table name that is not a functional net becomes the net eco_NAME.
# A name already in the database would silently join that net, so it
# stops the edit.
set table_names [lmap row $eco_reconnect {lindex $row 2}]
foreach row $eco_cells {
  foreach {pin net_name} [lindex $row 2] {
    lappend table_names $net_name
  }
}
foreach net_name [lsort -unique $table_names] {
  if {![dict exists $functional $net_name] && [$block findNet eco_$net_name] ne "NULL"} {
    fail "new net eco_$net_name is already in the database"
  }
}

proc table_net {name} {
  global functional block
  if {[dict exists $functional $name]} {
    return [dict get $functional $name]
  }
  set net [$block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$name]
  }
  return $net
}

# Pins of each functional net before the edit, to tell the nets that only
# gain loads from those that lose a pin.
proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}
set pins_before [dict create]
dict for {name net} $functional {
  dict set pins_before [$net getName] [pin_names $net]
}
dict for {group tie} $tie_nets {
  dict set pins_before [$tie getName] [pin_names $tie]
}

# EDIT
# dont_touch stops every connection change, so it is cleared on the used
# cells and their tie nets for the edit alone.
foreach inst $used_cells {
  $inst setDoNotTouch 0
}
dict for {group tie} $tie_nets {
  $tie setDoNotTouch 0
}

foreach row $eco_cells {
  lassign $row name function pins
  set inst [$block findInst $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [table_net $net_name]
  }
  note [format "cell  %-20s %s" $name $function]
}
foreach row $eco_reconnect {
  lassign $row inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$inst_name/$pin not found or not connected"
  }
  $iterm disconnect
  $iterm connect [table_net $net_name]
  note [format "pin   %-20s now on %s" $inst_name/$pin [[$iterm getNet] getName]]
}

foreach inst $used_cells {
  $inst setDoNotTouch 1
}
dict for {group tie} $tie_nets {
  $tie setDoNotTouch 1
}

# DONT_TOUCH QUERY
set spares 0
set loose {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
  }
}
set ties 0
foreach net [$block getNets] {
  if {[string match spare_g*_tie_lo [$net getName]]} {
    incr ties
    if {![$net isDoNotTouch]} {
      lappend loose [$net getName]
    }
  }
}
note "dont_touch: $spares spare cells and $ties tie nets, [llength $loose] without [lrange $loose 0 4]"
if {$spares == 0 || $ties == 0 || [llength $loose] > 0} {
  fail "spare cells or tie nets without dont_touch"
}

# TABLE NETS
# A net that only gains loads keeps its wiring, and a branch is routed
# from its pin nearest the new loads, so its old loads keep their wires.
# A new net, and a net that loses a pin, is routed whole, which is only
# possible where its old wiring stays on M1 to M3. Any other net stops the
# stage, and its cell must move to another group.
set top_level 3

proc upper_wiring {net} {
  global top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      return 1
    }
  }
  return 0
}

set table_nets [dict create]
foreach row $eco_cells {
  foreach {pin net_name} [lindex $row 2] {
    set net [table_net $net_name]
    dict set table_nets [$net getName] $net
  }
}
dict for {group tie} $tie_nets {
  dict set table_nets [$tie getName] $tie
}

set nets_file [open $::env(ECO_NETS) w]
set routed 0
set branched 0
dict for {name net} $table_nets {
  if {![dict exists $pins_before $name]} {
    set mode new
  } else {
    set after [pin_names $net]
    set lost {}
    foreach pin [dict get $pins_before $name] {
      if {$pin ni $after} {
        lappend lost $pin
      }
    }
    if {[llength $lost] == 0} {
      set mode branch
    } elseif {[upper_wiring $net]} {
      fail "$name has wiring above M$top_level and lost [lindex $lost 0]"
    } else {
      set mode route
    }
  }
  if {$mode eq "branch"} {
    puts $nets_file [list $name branch [dict get $pins_before $name]]
    incr branched
  } else {
    puts $nets_file [list $name route]
    incr routed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note [format "route %-24s %-7s %d pins" $name $mode [llength [$net getITerms]]]
}
close $nets_file
note "table nets: [dict size $table_nets], $routed routed whole, $branched with a branch"

write_db $::env(ECO_DB)

