set block [ord::get_db_block]

# Returns the flop whose SI is reached from a net, directly or through
# buffers that repair put on the way, or an empty string.
proc next_in_chain {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Tells whether a pin is on a net or behind buffers on it.
proc reaches {net target} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {$iterm eq $target} {
        return 1
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Returns the buffer pin on a scan port's net: A for scan_in, Y for scan_out.
proc port_buffer_pin {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return ""
}

# READ THE CHAINS
# Each chain runs from its scan_in buffer through SI and QN to the scan_out
# buffer, as the stitch after global placement left it.
set chains {}
set heads {}
set tails {}
for {set index 0} {[set in_pin [port_buffer_pin $block "scan_in\[$index\]" A]] ne ""} {incr index} {
  set chain {}
  set head [[[$in_pin getInst] findITerm Y] getNet]
  set net $head
  while {[set inst [next_in_chain $net]] ne ""} {
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  set out_pin [port_buffer_pin $block "scan_out\[$index\]" Y]
  if {$out_pin eq "" || ![reaches $net [[$out_pin getInst] findITerm A]]} {
    utl::error FLW 930 "scan chain $index does not end at the buffer of scan_out\[$index\]"
  }
  lappend chains $chain
  lappend heads $head
  lappend tails [[$out_pin getInst] findITerm A]
}
if {[llength $chains] == 0} {
  utl::error FLW 931 "no scan chains found"
}

# ORDER BY CLOCK LEAF
# A flop's SI hold check sees the skew between its own leaf and the leaf of
# the flop before it, which reached 20 ps between neighbours on different
# leaves and took a hold buffer on most SI pins. Within each edge's part of
# a chain, the flops of one leaf net now follow each other, and the leaves
# keep the placement order of the stitch.
proc leaf_order {flops} {
  set position 0
  set members [dict create]
  set rank [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend members $leaf $inst
    dict incr rank $leaf $position
    incr position
  }
  set keyed {}
  dict for {leaf insts} $members {
    lappend keyed [list [expr {double([dict get $rank $leaf]) / [llength $insts]}] $leaf]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[dict get $members [lindex $item 1]]
  }
  return $ordered
}

set report [open $::env(REPORTS_DIR)/4_scan_chains.txt w]
set transitions 0
set index 0
foreach chain $chains {
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat [leaf_order $falling] [leaf_order $rising]]

  # A chain never ends on the first stage of a synchronizer.
  for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp {\.meta(\[|\$|$)} [string map {\\ {}} [[lindex $ordered $last] getName]]]} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  # RESTITCH
  set previous [lindex $heads $index]
  set previous_leaf ""
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr transitions
    }
    set previous_leaf $leaf
  }
  set out_pin [lindex $tails $index]
  set out_buffer [$out_pin getInst]
  $out_buffer setDoNotTouch 0
  $out_pin disconnect
  $out_pin connect $previous
  $out_buffer setDoNotTouch 1

  puts $report "chain $index flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
  incr index
}
close $report

# Buffers that served only a scan connection of the old order now drive
# nothing, and go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
utl::info FLW 933 "removed $removed buffers left without a load"
utl::info FLW 932 "ordered $index scan chains by clock leaf, $transitions changes of leaf along them"
