set failures 0

proc result {ok name text} {
  global failures
  if {$ok} {
    puts "PASS  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc fmt {value} {
  return [format %.2f $value]
}

# FLOW SETTINGS
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

proc setting {name} {
  global settings config_file
  if {![dict exists $settings $name]} {
    result 0 settings/$name "not set in $config_file"
    return ""
  }
  return [dict get $settings $name]
}

# LAYOUTS
# The floorplan, before placement repair adds buffers, gives the
# utilization. The placed design, with its chains stitched, gives the rest.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set macro_sizes {fakeram_256x128 8 fakeregfile_128x64 2 fakeregfile_64x64 2}

proc load_block {def} {
  global lef_dir macro_sizes
  set db [odb::dbDatabase_create]
  odb::read_lef $db $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    odb::read_lef $db $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach {macro count} $macro_sizes {
    odb::read_lef $db $lef_dir/$macro.lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    puts "FAIL  read  $def could not be read"
    puts "FLOORPLAN FAIL"
    exit 1
  }
  return [$chip getBlock]
}

set placed_def $::env(DEF)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : $placed_def}]
set block [load_block $floorplan_def]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Standard cells, taps and macros over the core area.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  puts "FAIL  outline  $floorplan_def has no core area"
  puts "FLOORPLAN FAIL"
  exit 1
}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ([string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL})} {
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
result [expr {abs($utilization - 56.0) <= 1.0}] utilization \
  "[fmt $utilization]% of [fmt $core_area] um2 in [file tail $floorplan_def], target 56 +- 1"
set target [setting TARGET_UTILIZATION]
result [expr {$target eq "56"}] settings/TARGET_UTILIZATION "$target, target 56"

# Spare cells as the floorplan placed them, to compare with the later layout.
set floorplan_spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set floorplan_spares [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

if {$floorplan_def ne $placed_def} {
  set block [load_block $placed_def]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - 1.5) <= 0.015}] outline \
  "[fmt $die_width] x [fmt $die_height] um, ratio [format %.3f $ratio], target 3:2 with the long edges north and south"

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

foreach {macro count} $macro_sizes {
  set found [llength [lsearch -all -inline -exact [lmap inst $macros { [$inst getMaster] getName }] $macro]]
  result [expr {$found == $count}] macros/count/$macro "$found placed, $count expected"
}

proc macros_of {name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# West (-1) or east (+1): the side of the macro's signal pins, as placed.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0 - $middle}]
    incr count
  }
  if {$count == 0} {
    return 0
  }
  return [expr {$sum > 0 ? 1 : -1}]
}

proc side_name {side} {
  return [dict get {-1 west 0 none 1 east} $side]
}

# Buffer macros stand in facing pairs along the north edge. The west macro
# of a pair is R180 and the east one MX, so both pin edges face the channel.
set buffers [macros_of fakeram_256x128]
if {[llength $buffers] == 8} {
  set row_bottom [[[lindex $buffers 0] getBBox] yMin]
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [lindex $buffers $index]
    set box [$inst getBBox]
    set west [expr {$index % 2 == 0}]
    set wanted [expr {$west ? "R180" : "MX"}]
    set orient [$inst getOrient]
    result [expr {$orient eq $wanted}] macros/orient/[$inst getName] \
      "$orient, [expr {$west ? "west" : "east"}] macro of pair [expr {$index / 2}] wants $wanted"
    set side [pin_side $inst]
    set facing [expr {$west ? 1 : -1}]
    result [expr {$side == $facing}] macros/pins/[$inst getName] "pins face [side_name $side], the channel is [side_name $facing]"
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    result [expr {$gap >= 0 && $gap <= 1.5}] macros/north/[$inst getName] "[fmt $gap] um below the core's north edge"
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
  }
  set west_edge [um [expr {[[[lindex $buffers 0] getBBox] xMin] - [$die xMin]}]]
  result [expr {$west_edge >= 30.0}] macros/west_strip "buffer row starts at x = [fmt $west_edge] um, the lane strip needs 30"
  # A channel needs 15 um so that its rows keep 14 um beside the halos and
  # get taps. Pairs abut, or leave a gap that holds tapped rows too. Abutting
  # pairs stand up to 0.1 um apart, because their wide M4 pins need 72 nm of
  # spacing across the boundary.
  foreach pair {0 1 2 3} {
    set west [[lindex $buffers [expr {2 * $pair}]] getBBox]
    set east [[lindex $buffers [expr {2 * $pair + 1}]] getBBox]
    set channel [um [expr {[$east xMin] - [$west xMax]}]]
    result [expr {$channel >= 15.0 && $channel <= 20.0}] macros/channel/$pair "[fmt $channel] um between the pin edges, target 15 to 20"
    if {$pair < 3} {
      set next [[lindex $buffers [expr {2 * $pair + 2}]] getBBox]
      set back [um [expr {[$next xMin] - [$east xMax]}]]
      result [expr {($back >= 0.0 && $back <= 0.1) || $back >= 15.0}] macros/abut/$pair "[fmt $back] um to the next pair, which must abut (0 to 0.1 um) or leave 15"
    }
  }
}

# Two-port macros sit on the south edge east of the middle, pins west.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach name {fakeregfile_128x64 fakeregfile_64x64} {
  foreach inst [macros_of $name] {
    set box [$inst getBBox]
    set side [pin_side $inst]
    result [expr {$side == -1}] macros/pins/[$inst getName] "pins face [side_name $side], target west"
    set gap [um [expr {[$box yMin] - [$core yMin]}]]
    set east [expr {[$box xMin] >= $middle_x}]
    result [expr {$gap >= 0 && $gap <= 1.5 && $east}] macros/south/[$inst getName] \
      "[fmt $gap] um above the core's south edge, [expr {$east ? "east" : "west"}] of the middle"
  }
}

# KEEP-OUTS
# The rows stop a halo short of every macro, so placement keeps out of it.
# A row under 14 um gets no tap, so none may be left, in a channel or
# between abutting pairs.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x ne "" && $halo_y ne ""} {
  result [expr {$halo_x > 0 && $halo_y > 0}] halo/settings "$halo_x x $halo_y um"
  set keep_x [expr {round($halo_x * $dbu) - 1}]
  set keep_y [expr {round($halo_y * $dbu) - 1}]
  set intruders {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$box xMax] > [$macro xMin] - $keep_x && [$box xMin] < [$macro xMax] + $keep_x &&
          [$box yMax] > [$macro yMin] - $keep_y && [$box yMin] < [$macro yMax] + $keep_y} {
        lappend intruders "[$row getName] at [$inst getName]"
      }
    }
  }
  result [expr {[llength $intruders] == 0}] halo/rows "[llength $intruders] rows reach into a halo [lrange $intruders 0 4]"
}

set short_rows {}
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    lappend short_rows [$row getName]
  }
}
result [expr {[llength $short_rows] == 0}] rows/short "[llength $short_rows] rows under 14 um [lrange $short_rows 0 4]"

# PINS
# Lanes on the west edge, the burst output on the east edge below the macro
# row, everything else on the south edge, nothing on the north edge.
proc edge_of {box} {
  global die
  set distance [dict create \
    west [expr {abs([$box xMin] - [$die xMin])}] \
    east [expr {abs([$die xMax] - [$box xMax])}] \
    south [expr {abs([$box yMin] - [$die yMin])}] \
    north [expr {abs([$die yMax] - [$box yMax])}]]
  set best west
  dict for {edge value} $distance {
    if {$value < [dict get $distance $best]} {
      set best $edge
    }
  }
  return $best
}

set misplaced {}
set pin_layers {}
set lane_pins [dict create]
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 7} {
        lappend pin_layers "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {[string match lane* $name]} {
    set wanted west
    regexp {^lane([0-9])} $name -> lane
    dict lappend lane_pins $lane [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  } elseif {[string match out_* $name]} {
    set wanted east
    lappend east_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name $edge"
  }
}
result [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"
result [expr {[llength $pin_layers] == 0}] pins/layers "[llength $pin_layers] pins outside M1 to M7 [lrange $pin_layers 0 5]"

# Lane 0 at the south, lane 3 at the north, each clock in the middle of its
# lane's 35 pins.
set previous_top ""
foreach lane {0 1 2 3} {
  if {![dict exists $lane_pins $lane]} {
    result 0 pins/lane$lane "no pins"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $lane_pins $lane]]
  set names [lmap pin $sorted { lindex $pin 1 }]
  set position [lsearch -exact $names lane${lane}_clk]
  set middle [expr {([llength $names] - 1) / 2.0}]
  result [expr {[llength $names] == 35 && $position >= 0 && abs($position - $middle) <= 2}] pins/lane$lane \
    "[llength $names] pins, clock at position $position of 0 to [expr {[llength $names] - 1}]"
  set bottom [lindex $sorted 0 0]
  if {$previous_top ne ""} {
    result [expr {$bottom > $previous_top}] pins/lane_order/$lane "lane $lane lies north of lane [expr {$lane - 1}]"
  }
  set previous_top [lindex $sorted end 0]
}

if {[info exists row_bottom] && [llength $east_pins] > 0} {
  set sorted [lsort -real -index 0 $east_pins]
  set low [um [expr {$row_bottom - [lindex $sorted 0 0]}]]
  set high [um [expr {$row_bottom - [lindex $sorted end 0]}]]
  result [expr {$high >= 0 && $low <= 60.0}] pins/east_band \
    "burst pins from [fmt $low] to [fmt $high] um below the macro row, target within 60"
}

# ROUTING LAYERS
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
result [expr {$min_layer in {M1 M2} && $max_layer eq "M7"}] routing/layers \
  "signals on $min_layer to $max_layer, target within M1 to M7"

set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high_wires "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result [expr {[llength $high_wires] == 0}] routing/supply "[llength $high_wires] supply nets above M7 [lrange $high_wires 0 3]"

# ECO TABLE
# With ECO_TABLE set, the spare cells of a metal-only change are held to
# its table. Each listed pin must sit on the functional net that the
# table's query finds in this layout, or on the new net eco_NAME, and
# each new net must hold exactly the table's pins. Every other spare pin
# keeps the tie and open rules below.
set eco_pins [dict create]
set eco_used [dict create]
set eco_flops [dict create]
if {[info exists ::env(ECO_TABLE)]} {
  if {[catch {source $::env(ECO_TABLE)} message] || ![info exists eco_nets] || ![info exists eco_cells] \
    || ![info exists eco_unchained]} {
    puts "FAIL  spares/eco_table  $::env(ECO_TABLE) gives no nets, cells or unchained flops $message"
    puts "FLOORPLAN FAIL"
    exit 1
  }
  if {![info exists eco_reconnect]} {
    set eco_reconnect {}
  }
  set eco_faults {}

  # Registers by RTL name, without the kind that synthesis appends.
  set registers [dict create]
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if {[set cut [string first {$} $name]] > 0} {
      dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }

  set functional [dict create]
  dict for {name query} $eco_nets {
    lassign $query kind object detail
    set net NULL
    if {$kind in {qn inverted_qn}} {
      set found [expr {[dict exists $registers $object] ? [dict get $registers $object] : {}}]
      if {[llength $found] == 1} {
        set net [[[lindex $found 0] findITerm QN] getNet]
      }
      if {$kind eq "inverted_qn" && $net ne "NULL"} {
        set inverters {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            lappend inverters [$iterm getInst]
          }
        }
        set net [expr {[llength $inverters] == 1 ? [[[lindex $inverters 0] findITerm Y] getNet] : "NULL"}]
      }
    } elseif {$kind eq "named"} {
      set net [$block findNet $object]
      if {$net ne "NULL"} {
        set drivers [lmap iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          [[$iterm getInst] getMaster] getName
        }]
        if {[llength $drivers] != 1 || ![string match $detail* [lindex $drivers 0]]} {
          set net NULL
        }
      }
    }
    if {$net eq "NULL"} {
      lappend eco_faults "$name ($kind $object) not found"
    } else {
      dict set functional $name [$net getName]
    }
  }

  proc eco_net {name} {
    global functional
    return [expr {[dict exists $functional $name] ? [dict get $functional $name] : "eco_$name"}]
  }
  foreach row $eco_cells {
    lassign $row cell function pins
    dict set eco_used $cell $function
    foreach {pin net} $pins {
      dict set eco_pins $cell/$pin [eco_net $net]
    }
  }
  foreach row $eco_reconnect {
    lassign $row cell pin net
    dict set eco_pins $cell/$pin [eco_net $net]
  }
  foreach row $eco_unchained {
    lassign $row cell reason
    dict set eco_flops $cell $reason
  }

  # Listed pins
  set new_nets [dict create]
  dict for {key wanted} $eco_pins {
    lassign [split $key /] cell pin
    set inst [$block findInst $cell]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      lappend eco_faults "$key not found"
      continue
    }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$actual ne $wanted} {
      lappend eco_faults "$key on $actual, the table gives $wanted"
    }
    if {[string match eco_* $wanted]} {
      dict lappend new_nets $wanted $key
    }
  }

  # New nets
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]] && ![dict exists $new_nets [$net getName]]} {
      lappend eco_faults "[$net getName] is not in the table"
    }
  }
  dict for {name keys} $new_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set actual [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
    if {$actual ne [lsort $keys] || [llength [$net getBTerms]] > 0} {
      lappend eco_faults "$name holds [join $actual { }], the table gives [join [lsort $keys] { }]"
    }
  }

  # Used spare flops
  set used_flops [lsort [lsearch -all -inline -regexp [dict keys $eco_used] {^spare_g[0-9]+_flop_[0-9]+$}]]
  foreach cell [dict keys $eco_used] {
    if {![regexp {^spare_g[0-9]+_[a-z0-9]+_[0-9]+$} $cell]} {
      lappend eco_faults "$cell is not a spare cell"
    }
  }
  if {$used_flops ne [lsort [dict keys $eco_flops]]} {
    lappend eco_faults "used flops {$used_flops}, listed unchained {[lsort [dict keys $eco_flops]]}"
  }
  dict for {cell reason} $eco_flops {
    if {[string trim $reason] eq ""} {
      lappend eco_faults "$cell has no reason"
    }
  }

  result [expr {[llength $eco_faults] == 0}] spares/eco_table \
    "[dict size $eco_used] used cells and [dict size $eco_pins] pins held to [file tail $::env(ECO_TABLE)],\
 [dict size $functional] of [dict size $eco_nets] functional nets found, [dict size $new_nets] new nets;\
 [llength $eco_faults] faults [lrange $eco_faults 0 3]"
}

# SCAN CHAINS
# Chain k runs from scan_in[k] to scan_out[k]: 0 to 7 on core_clk, 8 to 11 on
# lane0_clk to lane3_clk and 12 on ring_clk. Every flop but the ten reset
# synchronizer flops and the spare flops is in exactly one chain,
# falling-edge flops first. No spare flop is on a chain.
proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_scan {master} {
  return [string match SDF* [$master getName]]
}

# {port NAME} or {pin ITERM}, or empty for an undriven net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

proc is_falling {master} {
  return [regexp {^(SDFL|DFFL)} [$master getName]]
}

# The clock port behind a net, through buffers, inverters and clock gates,
# and whether the tree inverts it. Nets are remembered, because before the
# tree is built one net can reach every flop of a domain.
set clock_roots [dict create]

proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root {}
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set root [list $driver 0]
  } elseif {$kind eq "pin"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set input ""
    set inverts 0
    if {[string match INV* $master]} {
      set input A
      set inverts 1
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    }
    if {$input ne ""} {
      set next [[$cell findITerm $input] getNet]
      if {$next ne "NULL"} {
        lassign [clock_root $next] port inverted
        if {$port ne ""} {
          set root [list $port [expr {$inverted ^ $inverts}]]
        }
      }
    }
  }
  dict set clock_roots $key $root
  return $root
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [clock_root $net]
}

# Walks back from a scan output to its scan input, through buffers and
# inverters, and returns the flops from the input to the output. Repair on
# the routed layout can put a clock inverter (CKINVDC) on a scan path.
proc trace_chain {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list "" {}]
  }
  set net [$port getNet]
  set flops {}
  for {set step 0} {$step < 20000} {incr step} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      return [list "" $flops]
    }
    if {$kind eq "port"} {
      return [list $driver [lreverse $flops]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_scan $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $flops]
    }
    if {$net eq "NULL"} {
      return [list "" $flops]
    }
  }
  return [list "" $flops]
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set chained [dict create]
for {set index 0} {$index < 13} {incr index} {
  lassign [trace_chain $index] start flops
  set wanted [lindex $chain_clocks $index]
  if {$start ne "scan_in\[$index\]" || [llength $flops] == 0} {
    result 0 scan/chain$index "scan_out\[$index\] does not lead back to scan_in\[$index\] (reached '$start' after [llength $flops] flops)"
    continue
  }
  set foreign {}
  set order_broken 0
  set seen_rising 0
  foreach inst $flops {
    dict incr chained [$inst getName]
    set clock [lindex [clock_of $inst] 0]
    if {$clock ne $wanted} {
      lappend foreign "[$inst getName] on '$clock'"
    }
    set falling [is_falling [$inst getMaster]]
    if {$falling && $seen_rising} {
      set order_broken 1
    }
    if {!$falling} {
      set seen_rising 1
    }
  }
  set last [[lindex $flops end] getName]
  set ends_on_meta [string match *.meta* $last]
  result [expr {[llength $foreign] == 0 && !$order_broken && !$ends_on_meta}] scan/chain$index \
    "[llength $flops] flops on $wanted, [llength $foreign] foreign [lrange $foreign 0 2], falling-edge flops [expr {$order_broken ? "not first" : "first"}], ends on $last"
}
if {[dict size $chained] > 0} {
  set scan_flops 0
  set plain_flops {}
  set unchained {}
  set repeated {}
  set chained_spares {}
  set unchained_spares 0
  set listed_unchained 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    if {![is_scan $master]} {
      lappend plain_flops [$inst getName]
      continue
    }
    incr scan_flops
    set name [$inst getName]
    if {[dict exists $eco_flops $name]} {
      if {[dict exists $chained $name]} {
        lappend chained_spares $name
      } else {
        incr listed_unchained
      }
    } elseif {[string match spare_* $name]} {
      if {[dict exists $chained $name]} {
        lappend chained_spares $name
      } else {
        incr unchained_spares
      }
    } elseif {![dict exists $chained $name]} {
      lappend unchained $name
    } elseif {[dict get $chained $name] > 1} {
      lappend repeated $name
    }
  }
  set planned_spares [expr {[setting SPARE_FLOPS] - [dict size $eco_flops]}]
  result [expr {[llength $unchained] == 0 && [llength $repeated] == 0 && [llength $chained_spares] == 0 \
    && $unchained_spares == $planned_spares && $listed_unchained == [dict size $eco_flops]}] scan/coverage \
    "$scan_flops scan flops, [llength $unchained] in no chain [lrange $unchained 0 3], [llength $repeated] in two,\
 $unchained_spares spare flops in no chain ($planned_spares planned), [llength $chained_spares] on a chain [lrange $chained_spares 0 3][expr {[dict size $eco_flops] == 0 ? {} :
 ", $listed_unchained of [dict size $eco_flops] listed functional flops in no chain"}]"
  dict for {cell reason} $eco_flops {
    puts "NOTE  scan/unchained  $cell, [dict get $eco_used $cell]: $reason"
  }
  result [expr {[llength $plain_flops] == 20}] scan/plain_flops \
    "[llength $plain_flops] flops without scan, 20 expected (reset and release synchronizers) [lrange $plain_flops 0 3]"
}

# SPARE CELLS
# Every group holds the planned cells, as one cluster of two rows, with
# each input on its own tie-low net and each output open. Every spare flop
# is clocked by core_clk.
set spare_kinds {flop SDFHx1 xor2 XOR2x1 tie TIELOx1 ao22 AO22x1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1
  aoi22 AOI22x1 buf BUFx2 oai21 OAI21x1}
set full_group {flop 1 xor2 1 tie 1 ao22 1 inv 2 nand2 2 nor2 2 aoi22 1 buf 1 oai21 1}
set groups [dict create]
set spare_cells {}
set other_cells {}
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    lappend other_cells $inst
    continue
  }
  if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind] || ![dict exists $spare_kinds $kind]} {
    result 0 spares/name "$name is not a spare group's cell"
    continue
  }
  dict lappend groups $group [list $kind $inst]
  lappend spare_cells [list $kind $inst]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The west strip runs from the core's west edge to the east edge of the lane
# regions. Each lane's strip is its quarter of the strip, where its region
# lies.
set strip_right 0.0
set lane_count 0
foreach region [$block getRegions] {
  if {[regexp {^lane[0-9]+_region$} [$region getName]]} {
    incr lane_count
    foreach box [$region getBoundaries] {
      set strip_right [expr {max($strip_right, [um [$box xMax]])}]
    }
  }
}
result [expr {$lane_count == 4}] spares/lane_regions "$lane_count lane regions found, 4 expected"
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set quarter [expr {[um [$core dy]] / 4.0}]
set lane_boxes [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  dict set lane_boxes lane$lane [list [list $core_left [expr {$core_bottom + $lane * $quarter}] $strip_right \
    [expr {$core_bottom + ($lane + 1) * $quarter}]]]
}
set all_lane_boxes [concat {*}[dict values $lane_boxes]]

set bad_groups {}
set spare_flops 0
set row_height 0.27
foreach group [dict keys $groups] {
  set counts [dict create]
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set faults {}
  set tie_net ""
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    dict incr counts $kind
    if {[[$inst getMaster] getName] ne "[dict get $spare_kinds $kind]_ASAP7_75t_L"} {
      lappend faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [dict exists $eco_pins [$inst getName]/[$mterm getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
        if {[lindex [clock_of $inst] 0] ne "core_clk"} {
          lappend faults "[$inst getName] is not clocked by core_clk"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$tie_net eq "" || $tie_net eq "NULL" || $net eq "NULL" || [$net getName] ne [$tie_net getName]} {
          lappend faults "[$inst getName]/[$mterm getName] is not on the group's tie net"
        }
      } elseif {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/[$mterm getName] drives [$net getName]"
      }
    }
  }
  set expected $full_group
  foreach kind [lsort -unique [concat [dict keys $counts] [dict keys $expected]]] {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
    if {$have != $want} {
      lappend faults "$have $kind, $want expected"
    }
  }
  if {[dict exists $counts flop]} {
    incr spare_flops [dict get $counts flop]
  }
  if {$x1 - $x0 > 3.3 || $y1 - $y0 > 2 * $row_height + 0.001} {
    lappend faults "spread over [fmt [expr {$x1 - $x0}]] x [fmt [expr {$y1 - $y0}]] um"
  }
  if {[llength $faults] > 0} {
    lappend bad_groups "$group: [join $faults {, }]"
  }
}
# Every spare stays where the floorplan put it, with the same master, and
# the later steps add none.
set changed_spares {}
foreach entry $spare_cells {
  set inst [lindex $entry 1]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $floorplan_spares [$inst getName]]} {
    lappend changed_spares "[$inst getName] added"
  } elseif {[dict get $floorplan_spares [$inst getName]] ne $now} {
    lappend changed_spares "[$inst getName] [dict get $floorplan_spares [$inst getName]] now $now"
  }
}
if {[llength $spare_cells] < [dict size $floorplan_spares]} {
  lappend changed_spares "[expr {[dict size $floorplan_spares] - [llength $spare_cells]}] removed"
}
result [expr {[dict size $floorplan_spares] > 0 && [llength $changed_spares] == 0}] spares/unchanged \
  "[dict size $floorplan_spares] spare cells in [file tail $floorplan_def], [llength $changed_spares] moved, resized,\
 added or removed since [lrange $changed_spares 0 2]"

set planned_groups [setting SPARE_GROUPS]
result [expr {[dict size $groups] == $planned_groups}] spares/groups \
  "[dict size $groups] groups of [llength $spare_cells] cells, $planned_groups planned"
result [expr {$spare_flops == [setting SPARE_FLOPS]}] spares/flops \
  "$spare_flops spare flops, [setting SPARE_FLOPS] planned"
result [expr {[llength $bad_groups] == 0}] spares/cluster \
  "[llength $bad_groups] groups not as planned [lrange $bad_groups 0 2]"

# REGIONS
# The lane strips, and each gap narrower than 40 um between neighbouring
# macros of a row: the bank channels and the two-port channels.
set regions [dict create]
foreach lane [dict keys $lane_boxes] {
  dict set regions $lane [dict get $lane_boxes $lane]
}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[$inst getMaster] getName]]
}
set channel_count [dict create]
foreach left [lsort -real -index 0 $macro_boxes] {
  lassign $left lx0 ly0 lx1 ly1 lmaster
  set nearest ""
  foreach right $macro_boxes {
    lassign $right rx0 ry0 rx1 ry1
    if {$rx0 < $lx1 || $ry0 >= $ly1 || $ly0 >= $ry1} {
      continue
    }
    if {$nearest eq "" || $rx0 < [lindex $nearest 0]} {
      set nearest $right
    }
  }
  if {$nearest eq ""} {
    continue
  }
  lassign $nearest rx0 ry0 rx1 ry1
  if {$rx0 - $lx1 < 2.0 || $rx0 - $lx1 >= 40.0} {
    continue
  }
  set row [expr {$lmaster eq "fakeram_256x128" ? "bank_channel" : "two_port_channel"}]
  dict incr channel_count $row
  dict set regions $row[dict get $channel_count $row] [list [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]]
}

proc region_of {x y} {
  global regions
  dict for {name boxes} $regions {
    if {[inside $x $y $boxes]} {
      return $name
    }
  }
  return core
}

# DISTANCE TO SPARES
# From each standard cell's centre to the centre of the nearest spare of
# each kind, in a straight line. In a lane strip the flop distance counts
# only core_clk flops, because a lane fix takes no spare flop.
set bucket_size 10.0
set buckets [dict create]
set groups_in [dict create]
set kinds_in [dict create]
foreach entry $spare_cells {
  lassign $entry kind inst
  if {[dict exists $eco_used [$inst getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  dict lappend buckets "[expr {int($x / $bucket_size)}],[expr {int($y / $bucket_size)}]" [list $kind $x $y]
  set region [region_of $x $y]
  dict incr kinds_in "$region,$kind"
}
set group_regions {}
foreach group [dict keys $groups] {
  lassign [centre_of [lindex [dict get $groups $group] 0 1]] x y
  dict incr groups_in [region_of $x $y]
  lappend group_regions "$group\t[region_of $x $y]"
}
if {[info exists ::env(SPARE_REGIONS)]} {
  set handle [open $::env(SPARE_REGIONS) w]
  puts $handle "group\tregion"
  puts $handle [join [lsort $group_regions] "\n"]
  close $handle
}

# Before legalization a cell can stand over a macro or its halo, where it
# will not stay, so it is left out and counted.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set halo_boxes [lmap box $macro_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}]
set farthest [dict create]
set counted [dict create]
set over_macros 0
set kinds [dict keys $spare_kinds]
foreach inst $other_cells {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  if {[inside $x $y $halo_boxes]} {
    incr over_macros
    continue
  }
  set region [region_of $x $y]
  dict incr counted $region
  set column [expr {int($x / $bucket_size)}]
  set row [expr {int($y / $bucket_size)}]
  set nearest [dict create]
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key "[expr {$column + $i}],[expr {$row + $j}]"
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach candidate [dict get $buckets $key] {
        lassign $candidate kind sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
          dict set nearest $kind $distance
        }
      }
    }
  }
  set lane_flop_only [expr {[string match lane* $region]}]
  foreach kind $kinds {
    if {$kind eq "flop" && $lane_flop_only && (![is_flop $master] || [lindex [clock_of $inst] 0] ne "core_clk")} {
      continue
    }
    set distance [expr {[dict exists $nearest $kind] ? [dict get $nearest $kind] : 1e9}]
    set key "$region,$kind"
    if {![dict exists $farthest $key] || $distance > [lindex [dict get $farthest $key] 0]} {
      dict set farthest $key [list $distance "[$inst getName] at [fmt $x], [fmt $y]"]
    }
  }
}

set spare_bar 15.0
puts "NOTE  spares/distance  $over_macros cells over a macro or its halo, not yet legal, left out"
# After a metal-only change the figures count unused spares only, which is
# what the next fix can take. The bar holds the spare placement, which
# spares/unchanged keeps, so it is checked on the base layout, not here.
if {[dict size $eco_used] > 0} {
  puts "NOTE  spares/distance  over unused spares only, [dict size $eco_used] used cells left out"
}
foreach region [concat core [lsort [dict keys $regions]]] {
  set worst 0.0
  set figures {}
  set kind_counts {}
  set worst_cell ""
  foreach kind $kinds {
    set key "$region,$kind"
    lappend kind_counts "$kind [expr {[dict exists $kinds_in $key] ? [dict get $kinds_in $key] : 0}]"
    if {![dict exists $farthest $key]} {
      lappend figures "$kind -"
      continue
    }
    lassign [dict get $farthest $key] distance cell
    lappend figures "$kind [expr {$distance >= 1e9 ? {none within 20 um} : [fmt $distance]}]"
    if {$distance > $worst} {
      set worst $distance
      set worst_cell "$cell to $kind"
    }
  }
  set cell_count [expr {[dict exists $counted $region] ? [dict get $counted $region] : 0}]
  set group_count [expr {[dict exists $groups_in $region] ? [dict get $groups_in $region] : 0}]
  set text "$cell_count cells, $group_count groups, farthest [expr {$worst >= 1e9 ? {over 20} : [fmt $worst]}] um\
 ($worst_cell), bar [fmt $spare_bar] um; by kind: [join $figures {, }]; spare cells: [join $kind_counts {, }]"
  if {[dict size $eco_used] > 0 && $cell_count > 0} {
    puts "NOTE  spares/distance/$region  [expr {$worst > $spare_bar ? {over the bar} : {within the bar}}], $text"
  } else {
    result [expr {$cell_count > 0 && $worst <= $spare_bar}] spares/distance/$region $text
  }
}

if {$failures > 0} {
  puts "FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
