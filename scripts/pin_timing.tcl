foreach name {LIBS MODE_SDC LEFS NETLIST PIN_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PIN TIMING FAIL $name is not set"
    exit 1
  }
}
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : ""}]
set work [file dirname $::env(PIN_TIMING)]
file mkdir $work

# LIBRARIES AND DESIGN
# The flat side reads the routed netlist with its SPEF. The model side
# reads the Liberty view as one cell under a wrapper with the same ports.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
if {$model eq ""} {
  read_verilog $::env(NETLIST)
  link_design gfprx
} else {
  read_liberty $model
  set ports {}
  set declarations {}
  set netlist [open $::env(NETLIST)]
  while {[gets $netlist text] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend ports $name
    } elseif {[llength $ports] && ![regexp {^\s*$} $text]} {
      break
    }
  }
  close $netlist
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module gfprx_model ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  gfprx u_block ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work/wrapper.v
  link_design gfprx_model
}

# CONSTRAINTS
# Both sides take the mode's constraints with the port delays counted from
# the clock ports, since the model has no register to hold a reference pin.
# The driving cell is left out, as it was when the model was written. The
# model has no SRAM, and its derate lines are dropped so that an empty
# object list cannot reach every cell.
set ::clock_tree_built 1
set source [open $::env(MODE_SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints [open $work/constraints.sdc w]
puts $constraints "proc at_mean_arrival {clock} { list -clock \$clock }"
foreach text $lines {
  if {[regexp {^\s*(set_driving_cell|source\s)} $text]} {
    continue
  }
  if {$model ne "" && [regexp {sram_cells} $text]} {
    continue
  }
  puts $constraints $text
}
close $constraints
read_sdc $work/constraints.sdc
set_propagated_clock [all_clocks]
if {$model eq ""} {
  read_spef $::env(SPEF)
}

# PORT FIGURES
# Slack of the worst path through each signal port, with the clock of its
# port delay. Setup is the late check and hold the early one.
proc path_figure {port side} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_name $clock]]
    }
  }
  return $worst
}

set figures [open $::env(PIN_TIMING) w]
foreach clock [all_clocks] {
  puts $figures "clock [get_name $clock] [get_property $clock period]"
}
set counted 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set setup [path_figure $port max]
  set hold [path_figure $port min]
  if {$setup eq "" && $hold eq ""} {
    puts $figures [format "port %s %s - - - -" $name [get_property $port direction]]
    continue
  }
  set row [list port $name [get_property $port direction]]
  foreach figure [list $setup $hold] {
    if {$figure eq ""} {
      lappend row - -
    } else {
      lappend row [lindex $figure 1] [format %.2f [lindex $figure 0]]
    }
  }
  puts $figures [join $row " "]
  incr counted
}
close $figures
puts "PIN TIMING [expr {$model eq "" ? "netlist" : "model [file tail $model]"}] $counted ports"
