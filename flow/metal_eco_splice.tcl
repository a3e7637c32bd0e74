read_db $::env(ECO_PATCHED_DB)
source [file join [file dirname [info script]] metal_eco_wires.tcl]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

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

# SPLICE
# A net routed whole takes its new wiring. A branched net keeps its old
# wiring, and the branch follows it in the same wire.
set modes [dict create]
set handle [open $::env(ECO_NETS)]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set modes [lindex $line 0] [lindex $line 1]
}
close $handle

set handle [open $::env(ECO_WIRES)]
set spliced 0
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name ops
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $modes $name]} {
    fail "$name is not a table net"
  }
  set wire [$net getWire]
  if {[dict get $modes $name] eq "branch"} {
    if {$wire eq "NULL"} {
      fail "$name lost its old wiring"
    }
    set old [wire_ops $wire]
    set old_shapes [shape_count $wire]
    encode_ops $wire $old $ops
    note "splice $name: $old_shapes old shapes and a branch, [shape_count $wire] now"
  } else {
    if {$wire ne "NULL"} {
      fail "$name is to be routed whole but has wiring"
    }
    encode_ops [odb::dbWire_create $net] $ops
  }
  incr spliced
}
close $handle
if {$spliced != [dict size $modes]} {
  fail "$spliced nets spliced, [dict size $modes] in the table"
}

# DONT_TOUCH QUERY
# Every spare cell and tie net of the final database.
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

# DRC
# The router's checker on the whole joined layout, since the scratch
# session saw each branch apart from its old wiring.
drt::check_drc -output_file $::env(ECO_CHECK)
set violations 0
set handle [open $::env(ECO_CHECK)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr violations
  }
}
close $handle
note "check_drc on the joined layout: $violations violations"

write_db $::env(ECO_DB)
write_def [file rootname $::env(ECO_DB)].def
# The netlist leaves out the cells that have no signal pin (fill, decap
# and taps), as the flow's final netlist does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [file rootname $::env(ECO_DB)].v
note "eco: $spliced nets spliced into [file tail $::env(ECO_DB)], $violations DRC violations"
if {$violations > 0} {
  exit 1
}
