set block [ord::get_db_block]
set db [ord::get_db]
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Returns the buffers of a clock's tree, through its clock gates.
proc tree_buffers {block port} {
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[set gated [$inst findITerm GCLK]] != "NULL"} {
        lappend nets [$gated getNet]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Returns the centre of the instances that own a list of terminals, in um.
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# SRAM CLOCK GATES
# Each macro clock pin is driven by its own clock gate. The tree builder
# would give the gates a tree of their own, clocked apart from the registers
# beside their macros. Their clock pins leave core_clk here and join the
# register tree once it is built.
set macro_gates {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[set gated [$inst findITerm GCLK]] == "NULL" || [$gated getNet] == "NULL"} {
    continue
  }
  foreach load [[$gated getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates [list $iterm $load]
    }
  }
}
if {[llength $macro_gates] != 16} {
  utl::error FLW 944 "found [llength $macro_gates] macro clock gates, not 16"
}
foreach pair $macro_gates {
  [lindex $pair 0] disconnect
}

# CORE AND RING TREES
# Built together with every clock, which balances the branches behind the
# clock gates against the rest. core_clk is rooted at its pin in the middle
# of the south edge. Skew is bounded at 40 ps of the 80 ps target, skew on
# purpose included. The 1.3 gates made the functional hold buffers that
# global route adds swing with the bound: 663 at 60 ps and 803 at 25 ps,
# where the tree came out 30 ps later, against 326 at 40 ps on the same
# netlist (run records A2, V1 to V4).
clock_tree_synthesis -buf_list $tree_buffers -max_skew 40

# LANE TREES
# The stock lane trees are four to six levels deep, above the 120 ps
# target. Each lane gets a buffer after its clock pin that drives the lane's
# clock gates and two leaf buffers, which share the registers without a
# gate, so that every flop sees one cell between that buffer and its clock
# pin. The gates become the ICGx5, which drives a FIFO entry of 33 flops on
# its own and loads the buffer with a third of what the tree builder's
# choice does.
#
# Each gate moves to the centre of its FIFO entry's flops. The placer had
# left the gates at the north edge of their flops, 15 um from their centre,
# and the longest entries then saw 63 ps of slew at TT.
#
# The root buffer and the gates are SLVT. With LVT, a FIFO entry's flops
# were clocked 121 to 135 ps after the pin at SS, over the 120 ps target,
# and the gate's output slew reached 60.5 ps at TT, over the 60 ps limit.
set lane_gate [$db findMaster ICGx5_ASAP7_75t_SL]
foreach lane {0 1 2 3} {
  remove_buffers {*}[lmap inst [tree_buffers $block lane${lane}_clk] {$inst getName}]
  set root_net [[$block findBTerm lane${lane}_clk] getNet]
  set flop_pins {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] != "NULL"} {
      $inst swapMaster $lane_gate
      set entry_pins {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend entry_pins $load
        }
      }
      lassign [centre $entry_pins] gate_x gate_y
      $inst setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
    } else {
      lappend flop_pins [list [lindex [$inst getLocation] 1] $iterm]
    }
  }
  set flop_pins [lmap item [lsort -integer -index 0 $flop_pins] {lindex $item 1}]
  set half [expr {[llength $flop_pins] / 2}]
  set index 0
  foreach group [list [lrange $flop_pins 0 [expr {$half - 1}]] [lrange $flop_pins $half end]] {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [lmap iterm $group {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }] -location [centre $group] -buffer_name lane${lane}_clk_leaf$index -net_name lane${lane}_clk_leaf$index
    incr index
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$root_net getName] \
    -location [centre [$root_net getITerms]] -buffer_name lane${lane}_clk_root -net_name lane${lane}_clk_root

  # A new buffer joins no group, so legalization pushed the root buffers out
  # of their lane's region, up to 17 um from the gates they drive. The
  # lane's buffers join its region here.
  set group [$block findGroup lane${lane}_domain]
  if {$group == "NULL"} {
    utl::error FLW 943 "no region group for lane $lane"
  }
  foreach inst [tree_buffers $block lane${lane}_clk] {
    $group addInst $inst
  }
}

# SRAM GATES ON THE REGISTER TREE
# Each macro gate is clocked from the net that feeds the leaf buffer of
# most of the registers driving its macro's inputs, which are the
# falling-edge registers of its wrapper. The gate stands beside the macro's
# clock pin, which loads 25 fF, so it takes the drive of an ICGx4.
set macro_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach pair $macro_gates {
  lassign $pair gate_clock_pin macro_clock_pin
  set gate [$gate_clock_pin getInst]
  set name [[$macro_clock_pin getInst] getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set votes [dict create]
  foreach flop [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $flop]]
    if {$inst == "NULL" || [set clock_pin [$inst findITerm CLK]] == "NULL" || [$clock_pin getNet] == "NULL"} {
      continue
    }
    dict incr votes [[$clock_pin getNet] getName]
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 940 "no register drives $name"
  }
  set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] == "NULL"} {
    utl::error FLW 942 "[$leaf getName] of $name is not driven by a clock buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  $gate_clock_pin connect $feed
  $gate swapMaster $macro_gate_master
  set pin_box [$macro_clock_pin getBBox]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  utl::info FLW 941 "[$gate getName] of $name/[[$macro_clock_pin getMTerm] getName] is clocked beside [$leaf_buffer getName], from [$feed getName]"
}

# CLOCK ROUTING RULE
# Double width and spacing on M5 to M7, where the clock nets are routed.
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
assign_ndr -ndr clock_double -all_clocks
