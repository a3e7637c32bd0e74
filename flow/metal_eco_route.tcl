# SCRATCH COPY
# This session is never written back. Only the table nets' new wiring
# leaves it, as lists that the splice encodes into the patched database.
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

# TABLE NETS
set routed [dict create]
set branched [dict create]
set handle [open $::env(ECO_NETS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name mode old_pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "table net $name not found"
  }
  if {$mode eq "branch"} {
    dict set branched $name [list $net $old_pins]
  } else {
    dict set routed $name $net
  }
}
close $handle

# SPECIAL WIRING
# The router moves other nets in the windows round the nets that it
# routes, whatever their wire type, but never special wiring. Every net
# outside the table, and the old wiring of each branched net, becomes
# special wiring of the same shapes, and its regular wiring is removed,
# since the router would read both. The shapes are core wires, because the
# router extends the ends of an untyped special wire by half its width.
proc hold_as_special {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A branched net keeps its anchor, the old pin nearest its new loads, and
# the new loads. Its old wiring and its other old pins go to a holding net.
dict for {name entry} $branched {
  lassign $entry net old_pins
  set old {}
  set new {}
  foreach iterm [$net getITerms] {
    if {[string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] in $old_pins} {
      lappend old $iterm
    } else {
      lappend new $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $new {
    lassign [centre [$iterm getBBox]] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $new]}]
  set y [expr {$y / [llength $new]}]
  set anchor [lindex [lsort -integer -index 0 [lmap iterm $old {
    lassign [centre [$iterm getBBox]] px py
    list [expr {abs($px - $x) + abs($py - $y)}] $iterm
  }]] 0 1]
  set holder [odb::dbNet_create $block ${name}_held]
  foreach iterm $old {
    if {$iterm ne $anchor} {
      $iterm disconnect
      $iterm connect $holder
    }
  }
  set wire [$net getWire]
  $wire detach
  $wire attach $holder
  hold_as_special $holder
  note "branch $name from [[$anchor getInst] getName]/[[$anchor getMTerm] getName]"
}

# Nets without wiring (open outputs) become special too, since the global
# router checks the pins of every regular net against the layer range.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $branched [$net getName]]} {
    continue
  }
  hold_as_special $net
  incr held
}
note "held as special wiring: $held nets"

# ROUTING ON M2 AND M3
# M1 keeps the cells' pins and rails, and M4 to M7 stay as they are.
set bottom_layer M2
set top_layer M3
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

# ROUTER MARKERS
# A marker between a branch and its own held wiring is no fault, since
# both are one net once joined. Every other marker counts.
if {![file readable $::env(ECO_DRC)]} {
  fail "router DRC report $::env(ECO_DRC) cannot be read"
}
set markers 0
set own 0
set drc [open $::env(ECO_DRC)]
foreach line [split [read $drc] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set names [lsort -unique [lmap source $sources {regsub {^net:} $source {}}]]
  set base [lsort -unique [lmap name $names {regsub {_held$} $name {}}]]
  if {[llength $base] == 1 && [dict exists $branched [lindex $base 0]]} {
    incr own
  } else {
    incr markers
  }
}
close $drc
note "router markers: $markers, and $own between a branch and its own old wiring"

# WIRING OUT
set out [open $::env(ECO_WIRES) w]
foreach name [concat [dict keys $routed] [dict keys $branched]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    fail "$name was not routed"
  }
  puts $out [list $name [wire_ops [$net getWire]]]
}
close $out
note "routing: $markers router markers"
