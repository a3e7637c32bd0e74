# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
read_sdc $::env(START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREEZE
# Every 1.0 instance is FIRM and dont_touch. A 1.0 cell whose pin the patch
# must move to another net loses dont_touch for that one edit only.
set start_insts [$block getInsts]
foreach inst $start_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
note "frozen: [llength $start_insts] instances FIRM and dont_touch"

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
}

# 1.0 REGISTERS
# The register record of the 1.0 synthesis names each register's instance
# and output pin. The layout keeps the names.
set registers [dict create]
set record [open $::env(REGISTERS)]
foreach line [split [read $record] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] source fate instance pin polarity
  dict set registers $source [list $instance $pin $polarity]
}
close $record

proc register_pin {source pin} {
  global block registers
  if {![dict exists $registers $source]} {
    utl::error FLW 960 "register $source is not in the 1.0 register record"
  }
  lassign [dict get $registers $source] instance output polarity
  set inst [$block findInst $instance]
  if {$inst == "NULL"} {
    utl::error FLW 961 "register $source ($instance) is not in the database"
  }
  if {$pin eq "QN" && ($output ne "QN" || $polarity ne "inverted")} {
    utl::error FLW 962 "register $source has output $output $polarity, not an inverted QN"
  }
  return [$inst findITerm $pin]
}

# PATCH PORTS
# Each port of the ECO logic is a 1.0 register's pin: "net" ports take the
# net on it, and "drive" ports take the pin itself, which the patch drives.
# The ECO logic names the inverted QN values with _n.
set port_map {
  in_trib         {net  u_assembler/in_q_trib D}
  in_sop_b        {net  u_assembler/in_q_sop_b D}
  in_valid_gated  {net  u_assembler/in_q_valid D}
  state_n         {net  u_ring/u_regs.state QN}
  access_write_n  {net  u_ring/u_regs.access_write QN}
  access_addr_n   {net  u_ring/u_regs.access_addr QN}
  access_wdata_n  {net  u_ring/u_regs.access_wdata QN}
  ack_rdata_d     {net  u_ring/u_regs.ack_rdata D}
  in_q_sop_b_d    {drive u_assembler/in_q_sop_b D}
  ack_rdata_next  {drive u_ring/u_regs.ack_rdata D}
  clk_enable      {clock enable}
  clk_discards    {clock discards}
  rst_n_enable    {reset enable}
  rst_n_discards  {reset discards}
}

set port_nets [dict create]
set drive_pins [dict create]
set touched_nets [dict create]
foreach port $eco_ports {
  lassign $port name direction
  if {![regexp {^(\w+)(\[(\d+)\])?$} $name -> base bit index]} {
    utl::error FLW 963 "port $name cannot be read"
  }
  if {![dict exists $port_map $base]} {
    utl::error FLW 964 "port $name has no place in the port map"
  }
  lassign [dict get $port_map $base] kind source pin
  set register [expr {$bit eq "" ? $source : "$source\[$index\]"}]
  switch $kind {
    net {
      set net [[register_pin $register $pin] getNet]
      dict set port_nets $name $net
      dict set touched_nets [$net getName] $net
    }
    drive {
      dict set drive_pins $name [register_pin $register $pin]
    }
  }
}

# GROUPS
# The enable bits stand beside the assembler's input register and the
# DISCARDS counter beside the global counters, each at the centre of the
# 1.0 registers it joins.
proc register_centre {pattern} {
  global registers block
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {source value} $registers {
    if {[string match $pattern $source]} {
      lassign [center [$block findInst [lindex $value 0]]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set group_centre [dict create \
  enable [register_centre "u_assembler/in_q_*"] \
  discards [register_centre "u_ring/u_regs.event_q*"]]

proc register_group {name} {
  if {[string match "u_assembler.*" $name]} {
    return enable
  }
  return discards
}

dict for {group xy} $group_centre {
  note "group $group centre [um [lindex $xy 0]] [um [lindex $xy 1]] um"
}

# CLOCK LEAVES
# Each group gets a leaf buffer of its own, of the master of the nearest
# leaf that no clock gate feeds, driven from that leaf's parent net. No 1.0
# leaf then changes its load.
set core_clk [[$block findBTerm core_clk] getNet]

proc clock_root {net} {
  global core_clk
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $core_clk} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return none
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gated
    }
    set input [[$driver getInst] findITerm A]
    if {$input == "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc nearest_leaf {xy} {
  global block
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} {
      continue
    }
    set parent [[$inst findITerm A] getNet]
    if {[clock_root $parent] ne "ungated"} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set new_cells {}
set targets [dict create]
set leaf_of [dict create]
dict for {group xy} $group_centre {
  set leaf [nearest_leaf $xy]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] eco1_clkbuf_$group]
  set net [odb::dbNet_create $block eco1_net_clock_$group]
  $net setSigType CLOCK
  set rule [[[$leaf findITerm Y] getNet] getNonDefaultRule]
  if {$rule != "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  dict set touched_nets [$parent getName] $parent
  dict set port_nets clk_$group $net
  dict set leaf_of $group $leaf
  lappend new_cells $buffer
  note "group $group leaf [$leaf getName] ([[$leaf getMaster] getName]) parent [$parent getName]"
}

# RESET TAPS
# The core reset leaves rst_pipe[2] on its QN, which is the active-low
# reset, and spreads through buffers and inverters. Each group takes the
# active-low net of that tree nearest its centre.
proc reset_taps {} {
  set root [[register_pin {rst_pipe[2]} QN] getNet]
  set taps [list [list $root 1]]
  for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [lindex $taps $index] net low
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] != "NULL"} {
          lappend taps [list [$out getNet] [expr {[string match INV* $name] ? !$low : $low}]]
        }
      }
    }
  }
  return $taps
}

set taps [reset_taps]
dict for {group xy} $group_centre {
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net low
    if {!$low} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  dict set port_nets rst_n_$group $best
  dict set touched_nets [$best getName] $best
  note "group $group reset tap [$best getName], [um $best_distance] um from the centre ([llength $taps] nets in the tree)"
}

# CELLS
# Flip-flops become the scan flops that the 1.0 scan swap uses. Registers
# take the names of the patched design's synthesis, other cells an eco1_
# prefix and new nets eco1_net, so that no cell and net share a name.
# An input port with more than four loads in the patch, the clocks aside,
# reaches them through a buffer of its own, so that the 1.0 net gains one
# load.
set port_loads [dict create]
foreach cell $eco_cells {
  foreach {pin net_name} [lindex $cell 3] {
    if {[dict exists $port_nets $net_name] && $pin ni {Y QN}} {
      dict incr port_loads $net_name
    }
  }
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set new_nets [dict create]
proc patch_net {name} {
  global port_nets port_loads new_nets block buffer_master new_cells
  if {[dict exists $port_nets $name] && [dict get $port_loads $name] > 4 && ![string match clk_* $name]} {
    set label [string map {[ _ ] {}} $name]
    if {![dict exists $new_nets $name]} {
      set buffer [odb::dbInst_create $block $buffer_master eco1_port_$label]
      set net [odb::dbNet_create $block eco1_net_port_$label]
      [$buffer findITerm A] connect [dict get $port_nets $name]
      [$buffer findITerm Y] connect $net
      lappend new_cells $buffer
      dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
  }
  if {[dict exists $port_nets $name]} {
    return [dict get $port_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block eco1_net_[string map {[ _ ] {}} $name]]
  }
  return [dict get $new_nets $name]
}

set registers_new {}
foreach cell $eco_cells {
  lassign $cell name master_name register pins
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    set master_name SDF${edge}x${drive}_$suffix
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 965 "master $master_name of $name is not in the libraries"
  }
  # Registers keep the escaped brackets of the names that the 1.0 netlist
  # read gave its own registers.
  set inst_name [expr {$register ne "" ? [string map {[ \\[ ] \\]} $register] : "eco1_$name"}]
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      utl::error FLW 966 "$master_name has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
  lappend new_cells $inst
  if {$register ne ""} {
    lappend registers_new $inst
  }
}

# Scan enable buffers, joined to their chains below.
dict for {group xy} $group_centre {
  set buffer [odb::dbInst_create $block $buffer_master eco1_scan_en_$group]
  set net [odb::dbNet_create $block eco1_net_scan_en_$group]
  [$buffer findITerm Y] connect $net
  lappend new_cells $buffer
}

# The patch drives the D pins of the changed 1.0 registers.
dict for {name iterm} $drive_pins {
  set old [$iterm getNet]
  dict set touched_nets [$old getName] $old
  reconnect $iterm [patch_net $name]
}
note "patch: [llength $eco_cells] cells, [llength $registers_new] registers, [dict size $drive_pins] 1.0 register inputs driven"


# TARGETS
# Registers start at their group's centre and the other cells at the mean
# of what they connect to, repeated until it settles. The clock, reset and
# scan enable nets are left out, since they reach every register.
set fixed [dict create]
set links [dict create]
set position [dict create]
foreach inst $new_cells {
  dict set links [$inst getName] {}
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [string match eco1_net_port_rst* [$net getName]]} {
      continue
    }
    if {[string match *rst_n* [$net getName]] || [string match eco1_net_scan_en* [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $links [$other_inst getName]]} {
        dict lappend links [$inst getName] [$other_inst getName]
      } elseif {[llength [$net getITerms]] <= 16} {
        dict set fixed [$other_inst getName] [center $other_inst]
        dict lappend links [$inst getName] [$other_inst getName]
      }
    }
  }
}

set anchor [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  if {[lsearch -exact $registers_new $inst] >= 0} {
    dict set anchor $name [dict get $group_centre [register_group $name]]
  } elseif {[string match eco1_clkbuf_* $name] || [string match eco1_scan_en_* $name]} {
    dict set anchor $name [dict get $group_centre [lindex [split $name _] end]]
  }
  lassign [dict get $group_centre enable] x0 y0
  lassign [dict get $group_centre discards] x1 y1
  dict set position $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {[dict exists $anchor $name]} {
    dict set position $name [dict get $anchor $name]
  }
}

# A cell that drives a 1.0 register's D pin stands beside that register.
dict for {name iterm} $drive_pins {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  dict set anchor [$driver getName] [center [$iterm getInst]]
  dict set position [$driver getName] [center [$iterm getInst]]
}

for {set round 0} {$round < 60} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    if {[dict exists $anchor $name]} {
      lassign [dict get $anchor $name] x y
      set sum_x [expr {$sum_x + 4.0 * $x}]
      set sum_y [expr {$sum_y + 4.0 * $y}]
      set weight 4.0
    }
    foreach other [dict get $links $name] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [dict get $fixed $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set weight [expr {$weight + 1.0}]
    }
    if {$weight > 0} {
      dict set position $name [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]]
    }
  }
}

# FREE SITES
# A site is free when only filler or decap cells stand on it, outside the
# regions of the lanes and register-file wrappers.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

set used [dict create]
set fill [dict create]
proc occupy {y x0 x1} {
  global used
  dict lappend used $y [list $x0 $x1]
}

foreach inst $start_insts {
  set box [$inst getBBox]
  set is_fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  foreach y $row_ys {
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$is_fill} {
      dict lappend fill $y [list [$box xMin] [$box xMax] $inst]
    } else {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach y $row_ys {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        occupy $y [$box xMin] [$box xMax]
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}

# Returns the best free place {cost x y orient} for a width near a target.
proc free_place {width tx ty} {
  global rows row_ys used row_height
  set best {}
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - $ty)}]
    if {$dy > 20000 || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set taken {}
    if {[dict exists $used $y]} {
      set taken [lsort -integer -index 0 [dict get $used $y]]
    }
    foreach row [dict get $rows $y] {
      lassign $row row_x0 row_x1 site orient
      set start $row_x0
      foreach interval [concat $taken [list [list $row_x1 $row_x1]]] {
        lassign $interval a b
        if {$a > $start} {
          set gap_end [expr {min($a, $row_x1)}]
          set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
          set high [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site) * $site}]
          if {$high >= $low} {
            set x [expr {$row_x0 + round(double($tx - $width / 2 - $row_x0) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
        }
        set start [expr {max($start, $b)}]
        if {$start >= $row_x1} {
          break
        }
      }
    }
  }
  return $best
}

# LEGALIZATION
# Registers and their leaf and scan buffers first, then the rest, each on
# the free place nearest its target. Only new cells are placed.
set removed_fill [dict create]
set moved_total 0
set placed_count 0
proc legalize {insts} {
  global anchor position fill removed_fill moved_total placed_count
  set order {}
  foreach inst $insts {
    set name [$inst getName]
    set rank [expr {[dict exists $anchor $name] ? 0 : 1}]
    lappend order [list $rank $name $inst]
  }
  foreach item [lsort -index 0 -integer $order] {
    set inst [lindex $item 2]
    set width [[$inst getMaster] getWidth]
    lassign [dict get $position [$inst getName]] tx ty
    set place [free_place $width $tx $ty]
    if {$place eq ""} {
      utl::error FLW 967 "no free site within 20 um of [$inst getName]"
    }
    lassign $place cost x y orient
    $inst setOrient [expr {$orient eq "MX" ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    occupy $y $x [expr {$x + $width}]
    set moved_total [expr {$moved_total + $cost}]
    incr placed_count
    if {[dict exists $fill $y]} {
      foreach entry [dict get $fill $y] {
        lassign $entry a b filler
        if {$a < $x + $width && $b > $x} {
          dict set removed_fill [$filler getName] $filler
        }
      }
    }
  }
}

legalize $new_cells

# SCAN
# Each group is one run in the rising-edge part of the nearest core chain,
# between two 1.0 scan flops whose QN drives the next SI directly. The run
# takes the group's flops nearest first from the 1.0 flop. The enable pins
# share a new buffer on the first flop's SE net.
proc core_flop {inst} {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock != "NULL" && [clock_root $clock] ne "none"}]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

proc nearest_hop {xy} {
  global block new_names
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {![core_flop $inst]} {
      continue
    }
    set next ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next ne "" && [core_flop $next]} {
      set best [list $inst $next]
      set best_distance $distance
    }
  }
  return $best
}

# Returns the index of the chain that holds a flop, traced back from each
# scan_out port through scan flops, buffers and inverters, since every net
# has one driver.
proc chain_index {target} {
  global block
  for {set index 0} {[set bterm [$block findBTerm "scan_out\[$index\]"]] != "NULL"} {incr index} {
    set net [$bterm getNet]
    for {set step 0} {$step < 10000 && $net != "NULL"} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {$inst eq $target} {
        return $index
      }
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
  }
  utl::error FLW 968 "no chain holds [$target getName]"
}

set scan_runs [dict create]
dict for {group xy} $group_centre {
  set flops {}
  foreach inst $registers_new {
    if {[register_group [$inst getName]] eq $group} {
      lappend flops $inst
    }
  }
  lassign [nearest_hop $xy] first next
  set se_net [[$first findITerm SE] getNet]
  [[$block findInst eco1_scan_en_$group] findITerm A] connect $se_net
  dict set touched_nets [$se_net getName] $se_net
  set previous [[$first findITerm QN] getNet]
  dict set touched_nets [$previous getName] $previous
  lassign [center $first] x y
  set left $flops
  set count 0
  while {[llength $left] > 0} {
    set pick ""
    set pick_distance 0
    foreach inst $left {
      lassign [center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$pick eq "" || $distance < $pick_distance} {
        set pick $inst
        set pick_distance $distance
      }
    }
    [$pick findITerm SI] connect $previous
    [$pick findITerm SE] connect [[[$block findInst eco1_scan_en_$group] findITerm Y] getNet]
    set previous [[$pick findITerm QN] getNet]
    lassign [center $pick] x y
    set left [lsearch -all -inline -not -exact $left $pick]
    incr count
  }
  reconnect [$next findITerm SI] $previous
  dict set scan_runs $group [list [chain_index $next] [$first getName] [$next getName] $count]
  note "group $group scan run of $count flops in chain [chain_index $next] after [$first getName], before [$next getName]"
}

# SCAN HOLD
# The hops into and out of each run join two clock leaves. Where the
# placement estimate at FF leaves less than HOLD_MARGIN_PS of hold, delay
# buffers go on the new net in front of the SI pin, one per 8 ps short.
set hold_margin $::env(HOLD_MARGIN_PS)
set hold_master [$db findMaster BUFx2_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_buffers {}
dict for {group run} $scan_runs {
  lassign $run chain first_name next_name count
  set first [$block findInst $first_name]
  set hops {}
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend hops $iterm
    }
  }
  lappend hops [[$block findInst $next_name] findITerm SI]
  foreach iterm $hops {
    set pin_name "[[$iterm getInst] getName]/SI"
    set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay min -corner fast] 0]
    set slack [get_property $path slack]
    set buffers [expr {$slack < $hold_margin ? int(ceil(($hold_margin - $slack) / 8.0)) : 0}]
    note [format "group %s hop to %s: hold %.1f ps at FF by the placement estimate, %d delay buffers" \
      $group $pin_name $slack $buffers]
    for {set index 0} {$index < $buffers} {incr index} {
      regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_$index" _ label
      set buffer [odb::dbInst_create $block $hold_master eco1_hold_$label]
      set net [odb::dbNet_create $block eco1_net_hold_$label]
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      reconnect $iterm $net
      dict set position [$buffer getName] [center [$iterm getInst]]
      dict set new_names [$buffer getName] 1
      lappend hold_buffers $buffer
      lappend new_cells $buffer
    }
  }
}
legalize $hold_buffers

# FILL
# Only the fill under new cells is removed, and the gaps that this leaves
# get new fill.
set removed_names [lsort [dict keys $removed_fill]]
dict for {name filler} $removed_fill {
  $filler setDoNotTouch 0
  odb::dbInst_destroy $filler
}
note "placed $placed_count new cells, mean distance from target [um [expr {$moved_total / $placed_count}]] um"
note "fill removed under new cells: [llength $removed_names]"
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
set added_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr added_fill
  }
}
note "fill added in the gaps left: $added_fill"

# RESULTS
global_connect
check_placement -verbose
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $out $name
}
close $out
set out [open $::env(ECO_SCAN) w]
dict for {group run} $scan_runs {
  puts $out [list $group {*}$run]
}
close $out
note "1.0 nets with new or moved pins: [dict size $touched_nets]"
close $report
write_db $::env(ECO_PLACED_DB)
