set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Returns the clock port behind a clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next == "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Orders flops in bands of 8 um from south to north, west to east and back.
proc serpentine {flops dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (8.0 * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Splits flops into equal groups by their x position.
proc columns {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
  }
  return $groups
}

# DOMAINS
# Chains 0 to 7 take core_clk, 8 to 11 the lanes and 12 ring_clk. Spare
# flops stay off the chains, because their scan enable is tied low and they
# would load 0 in shift.
set rising [dict create]
set falling [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source == ""} {
    utl::error FLW 920 "no clock port found behind [$inst getName]"
  }
  if {$edge == "H"} {
    dict lappend rising $source $inst
  } else {
    dict lappend falling $source $inst
  }
}
foreach source [concat [dict keys $rising] [dict keys $falling]] {
  if {$source ni {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}} {
    utl::error FLW 921 "scan flops clocked from $source"
  }
}

proc domain {table source} {
  if {[dict exists $table $source]} {
    return [dict get $table $source]
  }
  return {}
}

set chains {}
set core_groups [columns [concat [domain $falling core_clk] [domain $rising core_clk]] 8]
foreach group $core_groups {
  set first {}
  set then {}
  foreach inst $group {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend first $inst
    } else {
      lappend then $inst
    }
  }
  lappend chains [concat [serpentine $first $dbu] [serpentine $then $dbu]]
}
foreach source {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk} {
  lappend chains [concat [serpentine [domain $falling $source] $dbu] [serpentine [domain $rising $source] $dbu]]
}

# STITCH
# Each SI takes the QN of the flop before it, so the chains invert. A chain
# never ends on the first stage of a synchronizer, whose output the tester
# would then see one step early.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[llength $chain] < 2} {
    utl::error FLW 922 "scan chain $index has [llength $chain] flops"
  }
  for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp {\.meta(\[|\$|$)} [string map {\\ {}} [[lindex $chain $last] getName]]]} {
      break
    }
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Its tie cell goes, and the port takes the
  # last flop's output.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  if {$out_net != "NULL"} {
    $scan_out disconnect
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }
  $scan_out connect $previous

  puts $report "chain $index flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
  incr index
}
close $report

# PORT BUFFERS
# The stock port buffering ran before the chains existed, when scan_in had
# no load and scan_out was tied, so each scan port gets its buffer here.
# Each output buffer stands at its pin, and every buffer is dont_touch, so
# that repair cannot take it out again.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < [llength $chains]} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net "scan_in\[$index\]" \
    -buffer_name scan_in_buffer$index -net_name scan_in_buffered$index

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set last_net [$scan_out getNet]
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  set port_net [odb::dbNet_create $block scan_out_buffered$index]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
}
set_dont_touch [get_cells {scan_in_buffer* scan_out_buffer*}]
global_connect

set total 0
foreach chain $chains {
  incr total [llength $chain]
}
utl::info FLW 923 "stitched $index scan chains of $total flops, $spare_flops spare flops left out"
