# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] global_route.tcl]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Signal and clock nets on an instance's pins.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# TIMING TARGETS
# Setup and hold on extracted wires at both corners. Endpoints under the
# setup or hold margin are repaired, the new cells placed and their nets
# routed below.
set hold_margin $::env(HOLD_MARGIN_PS)
set setup_margin $::env(SETUP_MARGIN_PS)
proc timing_figures {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_DB)].spef
  write_spef $spef
  set figures {}
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  foreach corner {slow fast} {
    lappend figures $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]
  }
  return $figures
}

set touched_nets {}
set figures [timing_figures]
set timing_misses 0
foreach {corner setup hold} $figures {
  note [format "before  %-5s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    incr timing_misses
  }
}

if {$timing_misses} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend touched_nets {*}[signal_nets $inst]
    }
  }
  note "timing: [llength [lsort -unique $touched_nets]] nets of new or resized cells to route again"
} else {
  note "timing: no setup or hold under the margins at either corner"
}

# DRC TARGETS
# Every marker of the router's own report names the nets under it.
set marker_nets {}
if {![file readable $::env(ROUTE_DRC)]} {
  utl::error FLW 950 "router DRC report $::env(ROUTE_DRC) cannot be read"
}
set drc [open $::env(ROUTE_DRC)]
foreach line [split [read $drc] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] != "NULL"} {
        lappend marker_nets $net
      }
    }
  }
}
close $drc
set marker_nets [lsort -unique $marker_nets]
note "router markers: [llength $marker_nets] nets"
lappend touched_nets {*}$marker_nets

# A router patch on M1 narrower than half the wire, beside a cell pin,
# fills a notch between the wire and the pin's shape. Around the pin's V0 it
# leaves M1 wider than the cut, which the kit's rule V0.M1.AUX.3 forbids and
# the router's own check does not see. Such a cell is mirrored in place,
# which moves its pins against the M1 tracks, and its nets are routed again.
# Clocked cells stay, since their clock nets would be routed again too.
set m1 [[[ord::get_db] getTech] findLayer M1]
set m1_width [$m1 getWidth]

proc notch_cells {} {
  global block m1 m1_width
  set cells [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] == "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m1} {
        continue
      }
      if {min([$shape getDX], [$shape getDY]) >= $m1_width / 2} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax] &&
            [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
          dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  return $cells
}

proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set mirror {R0 MY MY R0 MX R180 R180 MX}
set notch_mirrored [dict create]

# Mirrors the unclocked cells among the targets that were not mirrored
# before, and returns their signal nets.
proc mirror_cells {targets} {
  global mirror notch_mirrored
  set nets {}
  dict for {name inst} $targets {
    if {[clocked $inst] || [dict exists $notch_mirrored $name]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get $mirror [$inst getOrient]]
    $inst setLocation $x $y
    dict set notch_mirrored $name 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Routes a list of nets again, with the cells around them in place.
proc reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
}

# REROUTE
# Timing and marker nets go first with the first round of mirrored cells.
# The notch query then runs again on the new wires, up to three rounds.
set notch_targets [notch_cells]
note "notch patches: [dict size $notch_targets] cells"
lappend touched_nets {*}[mirror_cells $notch_targets]
set touched_nets [lsort -unique $touched_nets]
set rerouted 0
for {set round 1} {$round <= 3 && [llength $touched_nets] > 0} {incr round} {
  if {$round > 1 || !$timing_misses} {
    reroute $touched_nets
  } else {
    foreach net $touched_nets {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1
    filler_placement $::env(FILL_CELLS)
  }
  incr rerouted [llength $touched_nets]
  set notch_targets [notch_cells]
  note "round $round: [llength $touched_nets] nets routed again, notch patches left at\
    [dict size $notch_targets] cells [lrange [dict keys $notch_targets] 0 5]"
  set touched_nets [lsort -unique [mirror_cells $notch_targets]]
}
global_connect

if {$rerouted == 0} {
  note "eco: nothing to change"
} else {
  note "eco: [dict size $notch_mirrored] cells mirrored, $rerouted nets routed again"
  foreach {corner setup hold} [timing_figures] {
    note [format "after   %-5s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
  }
}
close $report
write_db $::env(ECO_DB)
