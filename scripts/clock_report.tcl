set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ni {slow fast} || ![info exists ::env(DEF)]} {
  puts "FAIL  input  CORNER must be slow or fast, and DEF must name the layout"
  puts "CLOCK REPORT FAIL"
  exit 1
}
set report_root [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
set report_dir [file join $report_root $corner]
file mkdir $report_dir
set report [open $report_dir/clocks.txt w]
set values [open $report_dir/values.txt w]
set failures 0

proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc value {key number} {
  global values
  puts $values "$key $number"
}

proc result {ok name text} {
  global failures
  if {$ok} {
    line "PASS  $name  $text"
  } else {
    line "FAIL  $name  $text"
    incr failures
  }
}

proc info_line {name text} {
  line "INFO  $name  $text"
}

proc finish {} {
  global failures report values
  if {$failures} {
    line "CLOCK REPORT FAIL $failures"
  } else {
    line "CLOCK REPORT PASS"
  }
  value failures $failures
  close $report
  close $values
  exit [expr {$failures ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# LIMITS
# An environment variable of the same name can tighten a limit, never
# relax it.
set limits {
  CORE_INSERTION_PS 350 CORE_SKEW_PS 80 PORT_OFFSET_PS 47
  LANE_INSERTION_PS 120 LANE_SKEW_PS 20 LANE_SLACK_PS 0
  SLVT_SHARE_PCT 35
}
dict for {name limit} $limits {
  if {[info exists ::env($name)] && ![string is double -strict $::env($name)]} {
    result 0 limit/$name "'$::env($name)' is not a number"
  } elseif {[info exists ::env($name)]} {
    if {$name eq "LANE_SLACK_PS"} {
      set limit [expr {max($limit, $::env($name))}]
    } else {
      set limit [expr {min($limit, $::env($name))}]
    }
  }
  set $name $limit
}

# INPUTS
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set def_file $::env(DEF)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach {name file} [list DEF $def_file SDC $sdc_file] {
  if {![file readable $file]} {
    result 0 input/$name "$file cannot be read"
    finish
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  result 0 input/SPEF "$spef_file cannot be read"
  finish
}

set flavour [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file

# Port registers stay within 5% of the core period of the mean arrival:
# 47 ps at 941.18 ps, 41.7 ps at 833.33 ps.
set PORT_OFFSET_PS [expr {min($PORT_OFFSET_PS, 0.05 * [get_property [get_clocks core_clk] period])}]

# The SDC sets output loads, which the timer only takes up with parasitics
# read after it, so the SPEF comes last.
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics [file tail $spef_file]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set parasitics_file [expr {$spef_file ne "" ? $spef_file : "placement estimate"}]
set layout_sum [string range [lindex [exec sha256sum $def_file] 0] 0 11]
line "corner $corner, libraries $flavour, parasitics $parasitics_file, layout $def_file (sha256 $layout_sum)"
value corner $corner
result [expr {$spef_file ne ""}] parasitics "$parasitics"

# Drivers of nets without loads have no wire and no parasitics, and are
# left out.
if {$spef_file ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
    set unannotated {}
    foreach text [split $annotation "\n"] {
      set name [lindex $text 0]
      if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
      } else {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unannotated $name
      }
    }
    value unannotated_drivers [llength $unannotated]
    result [expr {[llength $unannotated] == 0}] parasitics/annotation \
      [string trim "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 2]"]
  } else {
    result 0 parasitics/annotation "no annotation summary from the timer"
  }
}

# CLOCK NETWORK
# Each clock pin is traced back to its port through buffers, inverters and
# clock gates. The count of buffers and inverters on the way tells a built
# tree from a placed net, and their parity tells which source edge arrives.
set clock_paths [dict create]
set tree_cells [dict create]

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

# {port buffers inverted} for a net, or an empty port when the net is not
# reached from a port through clock cells.
proc clock_path {net} {
  global clock_paths tree_cells
  set key [$net getName]
  if {[dict exists $clock_paths $key]} {
    return [dict get $clock_paths $key]
  }
  set path [list "" 0 0]
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set path [list $driver 0 0]
  } elseif {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    set buffers 0
    set inverts 0
    if {[regexp {^(INV|CKINV)} $master]} {
      set input A
      set buffers 1
      set inverts 1
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set input A
      set buffers 1
    } elseif {[string match ICG* $master]} {
      set input CLK
    }
    if {$input ne ""} {
      set next [[$inst findITerm $input] getNet]
      if {$next ne "NULL"} {
        lassign [clock_path $next] port depth inverted
        if {$port ne ""} {
          set path [list $port [expr {$depth + $buffers}] [expr {$inverted ^ $inverts}]]
          if {$buffers} {
            dict set tree_cells $port [$inst getName] 1
          }
        }
      }
    }
  }
  dict set clock_paths $key $path
  return $path
}

# SINKS
# Flops and SRAM clock pins of a clock, each with its clock port, buffer
# count and the pin transition that clocks it.
proc sinks_of {clock} {
  global macro_masters
  set found [dict create]
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach master $macro_masters {
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {$clock in [lmap entry [get_property $pin clocks] { get_name $entry }]} {
          lappend pins $pin
        }
      }
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lassign {"" 0 0} port buffers inverted
    } else {
      lassign [clock_path $net] port buffers inverted
    }
    set falling [regexp {^(SDFL|DFFL)} [$master getName]]
    dict set found $name [dict create pin $pin inst [[$iterm getInst] getName] macro [$master isBlock] \
      port $port buffers $buffers transition [expr {$falling ? "fall" : "rise"}] \
      source [expr {($falling ^ $inverted) ? "fall" : "rise"}]]
  }
  return $found
}

# Late clock arrival at the pin less the time of its source edge, or empty
# when no clock arrives.
proc latency {sink period} {
  set arrival [get_property [dict get $sink pin] arrival_max_[dict get $sink transition]]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  set edge [expr {[dict get $sink source] eq "fall" ? $period / 2.0 : 0.0}]
  return [expr {$arrival - $edge}]
}

# {min max mean pin_of_min pin_of_max} over a dict of pin latencies.
proc spread {latencies} {
  set low ""
  set high ""
  set sum 0.0
  dict for {name time} $latencies {
    if {$low eq "" || $time < [dict get $latencies $low]} {
      set low $name
    }
    if {$high eq "" || $time > [dict get $latencies $high]} {
      set high $name
    }
    set sum [expr {$sum + $time}]
  }
  return [list [dict get $latencies $low] [dict get $latencies $high] [expr {$sum / [dict size $latencies]}] $low $high]
}

set clock_names {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set failures_before_trees $failures
set clock_sinks [dict create]
set clock_latencies [dict create]
foreach clock $clock_names {
  set period [get_property [get_clocks $clock] period]
  set sinks [sinks_of $clock]
  set off_tree {}
  set unclocked {}
  set times [dict create]
  dict for {name sink} $sinks {
    if {[dict get $sink port] ne $clock || [dict get $sink buffers] == 0} {
      lappend off_tree $name
    }
    set time [latency $sink $period]
    if {$time eq ""} {
      lappend unclocked $name
    } else {
      dict set times $name $time
    }
  }
  set count [dict size $sinks]
  set buffers [expr {[dict exists $tree_cells $clock] ? [dict size [dict get $tree_cells $clock]] : 0}]
  value $clock.sinks $count
  value $clock.tree_buffers $buffers
  if {$count == 0} {
    result 0 $clock/tree "no flop or SRAM clock pin found"
  } elseif {[llength $off_tree] == $count} {
    result 0 $clock/tree "no clock tree: none of the $count sinks is reached through a clock buffer"
  } elseif {[llength $off_tree]} {
    result 0 $clock/tree "$count sinks, $buffers tree buffers, [llength $off_tree] sinks off the tree: [lrange $off_tree 0 2]"
  } else {
    result 1 $clock/tree "$count sinks, $buffers tree buffers"
  }
  if {[llength $unclocked]} {
    result 0 $clock/arrival "[llength $unclocked] sinks get no clock arrival [lrange $unclocked 0 2]"
  }
  dict set clock_sinks $clock $sinks
  dict set clock_latencies $clock $times
}

# A layout without a tree has nothing to measure.
if {$failures > $failures_before_trees} {
  line "refused: a clock above has no complete tree or no arrival"
  finish
}

# CORE CLOCK
# Late, derated arrivals throughout, so skew is taken between like figures.
lassign [spread [dict get $clock_latencies core_clk]] low high mean low_pin high_pin
set skew [expr {$high - $low}]
value core_clk.insertion_ps [ps $high]
value core_clk.skew_ps [ps $skew]
value core_clk.mean_ps [ps $mean]
result [expr {$high <= $CORE_INSERTION_PS}] core_clk/insertion "[ps $high] ps at $high_pin, limit $CORE_INSERTION_PS"
result [expr {$skew <= $CORE_SKEW_PS}] core_clk/skew "[ps $skew] ps, [ps $low] at $low_pin to [ps $high], limit $CORE_SKEW_PS"

foreach kind {flops macros} {
  set group [dict create]
  dict for {name sink} [dict get $clock_sinks core_clk] {
    if {[dict get $sink macro] == ($kind eq "macros")} {
      dict set group $name [dict get $clock_latencies core_clk $name]
    }
  }
  if {[dict size $group]} {
    lassign [spread $group] group_low group_high
    value core_clk.${kind}_min_ps [ps $group_low]
    value core_clk.${kind}_max_ps [ps $group_high]
    info_line core_clk/$kind "[dict size $group] clock pins from [ps $group_low] to [ps $group_high] ps"
  }
}

# PORT REGISTERS
# The registers that launch to out_* or capture from out_ready and rst_n,
# against the mean over the core flops. Sign-off judges these, so they are
# shown only.
set flop_times [dict create]
set flop_pins [dict create]
dict for {name sink} [dict get $clock_sinks core_clk] {
  if {![dict get $sink macro] && [dict get $sink transition] eq "rise"} {
    dict set flop_times $name [dict get $clock_latencies core_clk $name]
    dict set flop_pins [dict get $sink inst] $name
  }
}
set flop_mean [lindex [spread $flop_times] 2]
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# Flops reached from a port through logic, forward for an input and back
# for an output.
proc port_registers {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {!($forward ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]]} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set port_flops [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match out_* $name] || $name in {rst_n}} {
    foreach flop [port_registers $name] {
      dict set port_flops $flop 1
    }
  }
}
set port_times [dict create]
foreach flop [dict keys $port_flops] {
  if {[dict exists $flop_pins $flop]} {
    set name [dict get $flop_pins $flop]
    dict set port_times $name [dict get $flop_times $name]
  }
}
if {[dict size $port_times] == 0} {
  result 0 core_clk/port_registers "no register found on the out_*, out_ready and rst_n paths"
} else {
  set worst_pin ""
  set worst 0.0
  dict for {name time} $port_times {
    if {abs($time - $flop_mean) >= $worst} {
      set worst [expr {abs($time - $flop_mean)}]
      set worst_pin $name
    }
  }
  value core_clk.port_registers [dict size $port_times]
  value core_clk.port_offset_ps [ps $worst]
  info_line core_clk/port_registers "[dict size $port_times] registers, furthest [ps $worst] ps from the mean of [ps $flop_mean] at $worst_pin, limit [ps $PORT_OFFSET_PS]"
}

# LANE CAPTURE FLOPS
# Each lane input is followed forward through buffers to the D pin of a
# flop. Names are not trusted, because the flow may rename or clone.
proc capture_flops {port_name} {
  global block
  set found {}
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Each lane's items go to the lane report as {lane item figure limit where
# ok}, and each port as {lane port flop clock data setup hold}.
set lane_rows {}
set lane_ports {}
proc lane_item {lane clock item figure limit where ok text} {
  global lane_rows
  result $ok $clock/$item $text
  lappend lane_rows [list $lane $item $figure $limit $where $ok]
}

foreach lane {0 1 2 3} {
  set clock lane${lane}_clk
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match lane${lane}_data* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  lappend ports lane${lane}_valid lane${lane}_marker
  set flops [dict create]
  set bare_ports {}
  foreach port $ports {
    set reached [capture_flops $port]
    if {![llength $reached]} {
      lappend bare_ports $port
    }
    foreach flop $reached {
      dict set flops $flop $port
    }
  }
  set count [dict size $flops]
  value $clock.capture_flops $count

  # WHOLE LANE CLOCK
  # Every sink counts, the FIFO entries behind clock gates included. The
  # item is reported even where the capture flops cannot be found.
  set tree_times [dict get $clock_latencies $clock]
  lassign [spread $tree_times] tree_low tree_high tree_mean tree_low_pin tree_high_pin
  set tree_count [dict size $tree_times]
  value $clock.tree_insertion_ps [ps $tree_high]
  value $clock.tree_skew_ps [ps [expr {$tree_high - $tree_low}]]
  set tree_item [list $lane $clock tree_insertion [ps $tree_high] "<= $LANE_INSERTION_PS" \
    "$tree_count sinks, latest $tree_high_pin" [expr {$tree_high <= $LANE_INSERTION_PS}] \
    "[ps $tree_high] ps at $tree_high_pin over $tree_count sinks, skew [ps [expr {$tree_high - $tree_low}]] ps, limit $LANE_INSERTION_PS"]

  if {$count != 34 || [llength $ports] != 34 || [llength $bare_ports]} {
    lane_item $lane $clock capture - "34 flops" "$count flops from [llength $ports] ports" 0 \
      "$count capture flops from [llength $ports] ports, 34 expected, ports reaching none: [lrange $bare_ports 0 3]"
    lane_item {*}$tree_item
    continue
  }

  # CAPTURE FLOPS AND PORTS
  set times [dict create]
  set setup_worst ""
  set hold_worst ""
  set missing {}
  set by_inst [dict create]
  dict for {name sink} [dict get $clock_sinks $clock] {
    dict set by_inst [dict get $sink inst] $name
  }
  dict for {flop port} $flops {
    if {![dict exists $by_inst $flop] || ![dict exists $clock_latencies $clock [dict get $by_inst $flop]]} {
      lappend missing $flop
      continue
    }
    set pin_name [dict get $by_inst $flop]
    set time [dict get $clock_latencies $clock $pin_name]
    dict set times $pin_name $time
    set cell [get_cells -of_objects [dict get $clock_sinks $clock $pin_name pin]]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set port_object [get_ports $port]
    set setup [slack_of $port_object max]
    set hold [slack_of $port_object min]
    if {$setup eq "" || $hold eq ""} {
      lappend missing $port
      continue
    }
    set data [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall]) - 892.86}]
    lappend lane_ports [list $lane $port [get_full_name $cell] $time $data $setup $hold]
    if {$setup_worst eq "" || $setup < [lindex $setup_worst 0]} {
      set setup_worst [list $setup $port]
    }
    if {$hold_worst eq "" || $hold < [lindex $hold_worst 0]} {
      set hold_worst [list $hold $port]
    }
  }
  if {[llength $missing]} {
    lane_item $lane $clock capture - "34 flops" "[llength $missing] without figures" 0 \
      "[llength $missing] capture flops or ports without a clock arrival or window slack [lrange $missing 0 2]"
    lane_item {*}$tree_item
    continue
  }

  lassign [spread $times] low high mean low_pin high_pin
  set skew [expr {$high - $low}]
  lassign $setup_worst setup setup_port
  lassign $hold_worst hold hold_port
  value $clock.capture_skew_ps [ps $skew]
  value $clock.capture_insertion_ps [ps $high]
  value $clock.setup_slack_ps [ps $setup]
  value $clock.hold_slack_ps [ps $hold]
  lane_item $lane $clock capture_skew [ps $skew] "<= $LANE_SKEW_PS" "34 flops, [ps $low] to [ps $high]" \
    [expr {$skew <= $LANE_SKEW_PS}] "[ps $skew] ps, [ps $low] at $low_pin to [ps $high] at $high_pin, limit $LANE_SKEW_PS"
  lane_item $lane $clock capture_insertion [ps $high] "<= $LANE_INSERTION_PS" "latest $high_pin" \
    [expr {$high <= $LANE_INSERTION_PS}] "[ps $high] ps at $high_pin, limit $LANE_INSERTION_PS"
  lane_item {*}$tree_item
  lane_item $lane $clock window_setup [ps $setup] "> $LANE_SLACK_PS" "worst port $setup_port" \
    [expr {$setup > $LANE_SLACK_PS}] "[ps $setup] ps at $setup_port, must exceed $LANE_SLACK_PS"
  lane_item $lane $clock window_hold [ps $hold] "> $LANE_SLACK_PS" "worst port $hold_port" \
    [expr {$hold > $LANE_SLACK_PS}] "[ps $hold] ps at $hold_port, must exceed $LANE_SLACK_PS"
}

# RING CLOCK
lassign [spread [dict get $clock_latencies ring_clk]] low high
value ring_clk.insertion_ps [ps $high]
value ring_clk.skew_ps [ps [expr {$high - $low}]]
info_line ring_clk/tree "insertion [ps $high] ps, skew [ps [expr {$high - $low}]] ps over [dict size [dict get $clock_latencies ring_clk]] sinks"

# CELLS AND OUTLINE
# Fill, decap and taps are left out of the SLVT share. Utilization counts
# cells, taps and macros, as the floorplan does.
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set used_area [expr {$used_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  result 0 cells/slvt "no standard cell found in [file tail $def_file]"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  value cells $cells
  value slvt_cells $slvt
  value slvt_share_pct [format %.2f $share]
  result [expr {$share <= $SLVT_SHARE_PCT}] cells/slvt "[format %.2f $share]% ($slvt of $cells cells), limit $SLVT_SHARE_PCT"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
value die_width_um [format %.3f $die_width]
value die_height_um [format %.3f $die_height]
value core_width_um [format %.3f $core_width]
value core_height_um [format %.3f $core_height]
value utilization_pct [format %.2f $utilization]
info_line outline [format "die %.3f x %.3f um, ratio %.3f, core %.3f x %.3f um, long edges %s" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {$die_width > $die_height ? "north and south" : "east and west"}]]
info_line utilization [format "%.2f%% of %.1f um2" $utilization [expr {$core_width * $core_height}]]

# LANE REPORT
set lanes [open $report_dir/lanes.txt w]
puts $lanes "Lane clocks at the $corner corner ($flavour libraries), in ps"
puts $lanes ""
puts $lanes "Layout      $def_file (sha256 $layout_sum)"
puts $lanes "Parasitics  $parasitics_file"
puts $lanes "Constraints $sdc_file"
puts $lanes ""
puts $lanes [format "%-5s %-18s %8s %8s  %-6s %s" lane item figure limit result where]
foreach row $lane_rows {
  lassign $row lane item figure limit where ok
  puts $lanes [format "%-5s %-18s %8s %8s  %-6s %s" $lane $item $figure $limit [expr {$ok ? "PASS" : "FAIL"}] $where]
}
puts $lanes ""
puts $lanes "Capture is over the 34 flops that take a lane's ports, tree over every sink of the lane clock."
puts $lanes "Clock is the late arrival at the flop, data the late delay from the pin to D, and the slacks are"
puts $lanes "those of the port against the window of 250 ps either side of the rising edge at the clock pin."
puts $lanes ""
puts $lanes [format "%-5s %-16s %-44s %8s %8s %8s %8s" lane port flop clock data setup hold]
foreach row [lsort -index 0 [lsort -index 1 -dictionary $lane_ports]] {
  lassign $row lane port flop time data setup hold
  puts $lanes [format "%-5s %-16s %-44s %8.1f %8.1f %8.1f %8.1f" $lane $port $flop $time $data $setup $hold]
}
set lane_failures [llength [lsearch -all -index 5 $lane_rows 0]]
puts $lanes ""
puts $lanes [expr {$lane_failures ? "LANE REPORT FAIL $lane_failures" : "LANE REPORT PASS"}]
close $lanes

finish
