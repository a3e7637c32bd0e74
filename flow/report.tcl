foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# OCV
# Setup is read at the slow corner alone. The SRAM views are typical only
# and take 10% where cells and wires take 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set scratch [file rootname $::env(REPORT)]_endpoints.txt

# ENDPOINTS BY CLOCK
# Flop and clock gate inputs of each clock, and the outputs timed on it.
proc endpoints {clock} {
  set pins [all_registers -clock $clock -data_pins]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_clocks {}
    foreach gate_clock [get_property [get_pins [get_full_name $inst]/CLK] clocks] {
      lappend gate_clocks [get_name $gate_clock]
    }
    if {$clock in $gate_clocks} {
      lappend pins [get_pins [get_full_name $inst]/ENA]
    }
  }
  switch $clock {
    core_clk {set ports [get_ports {out_valid out_data* out_channel* out_sop out_eop out_error out_bytes*}]}
    ring_clk {set ports [get_ports {ring_out_valid ring_out_data*}]}
    default {set ports {}}
  }
  return [concat $pins $ports]
}

puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps endpoints]
set worst_pins [dict create]
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk} {
  report_checks -path_delay max -to [endpoints $clock] -group_path_count 1000000 -format end > $scratch
  set wns 1e9
  set tns 0.0
  set count 0
  set file [open $scratch]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)(\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin cell required arrival slack]} {
      incr count
      if {$slack < $wns} {
        set wns $slack
        dict set worst_pins $clock $pin
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
  }
  close $file
  if {$count == 0} {
    utl::error FLW 930 "no endpoint found for $clock"
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns $count]
}
file delete $scratch

# DESIGN FIGURES
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report ""
puts $report [format "cells %d (taps %d more)" $cells $taps]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# WORST PATHS
# The path to each clock's worst endpoint, summed up as start, end and the
# number of cells after the start, then in full.
proc find_endpoint {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] >= 0} {
    return [get_pins $pattern]
  }
  return [get_ports $pattern]
}

puts $report ""
set details {}
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk} {
  report_checks -path_delay max -to [find_endpoint [dict get $worst_pins $clock]] -fields {fanout} -digits 1 > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> slack
  set outputs [regexp -all -line {^\s+[0-9]+\s+-?[0-9.]+\s+-?[0-9.]+ [v^] \S+ \(} $text]
  puts $report [format "worst %-10s slack %7.1f stages %2d from %s to %s" $clock $slack [expr {$outputs - 1}] $start $end]
  append details $text
}
file delete $scratch
puts $report ""
puts $report $details
close $report
