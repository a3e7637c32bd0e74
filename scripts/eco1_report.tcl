set failures 0

proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc result {ok name text} {
  global failures
  line "[expr {$ok ? "PASS" : "FAIL"}]  $name  $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures report
  line [expr {$failures ? "ECO1 REPORT FAIL $failures" : "ECO1 REPORT PASS"}]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

# INPUTS
# One corner and one mode a session. TT has no SPEF of its own, since the
# kit's extraction rules have one corner, so it reads the slow one.
foreach name {CORNER MODE DEF SPEF SCAN REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  input  $name is not set"
    puts "ECO1 REPORT FAIL"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]
foreach file [list $::env(DEF) $::env(SPEF) $::env(SCAN) constraints/$mode.sdc] {
  if {![file readable $file]} {
    result 0 input "$file cannot be read"
    finish
  }
}
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  result 0 input "corner $corner is not slow, typical or fast"
  finish
}

set platform $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS typical TT fast FF} $corner]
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
read_def $::env(DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)
line "corner $corner ($flavour), mode $mode, layout $::env(DEF), parasitics [file tail $::env(SPEF)]"

# Late arrival of the rising clock edge at a pin.
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc leaf_figures {inst} {
  set net [[$inst findITerm Y] getNet]
  set values {}
  foreach iterm [$net getITerms] {
    if {[string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
      lappend values [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# CLOCK LEAVES
# Each new leaf against the other leaves on its parent net.
if {$mode eq "func"} {
  foreach group {enable discards} {
    set leaf [$block findInst eco1_clkbuf_$group]
    if {$leaf == "NULL"} {
      result 0 leaf/$group "eco1_clkbuf_$group is not in the layout"
      continue
    }
    set pin [get_pins eco1_clkbuf_$group/Y]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [leaf_figures $leaf] low high count
    set siblings {}
    foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$other getMaster] getName]] && $other ne $leaf} {
        lappend siblings {*}[lrange [leaf_figures $other] 0 1]
      }
    }
    line "leaf $group [$leaf getName] ([[$leaf getMaster] getName]): slew [ps $slew] ps,\
      insertion [ps $low] to [ps $high] ps at $count flops; [expr {[llength $siblings] / 2}] sibling leaves\
      [ps [tcl::mathfunc::min {*}$siblings]] to [ps [tcl::mathfunc::max {*}$siblings]] ps"
    if {$corner eq "typical"} {
      result [expr {$slew <= 60.0}] leaf/$group/slew "[ps $slew] ps at TT, limit 60"
    }
  }
}

# SCAN HOPS
# The hop into each run and the hop out of it, hold in both modes.
set runs [open $::env(SCAN)]
foreach run [split [string trim [read $runs]] "\n"] {
  lassign $run group chain first next count
  set first_inst [$block findInst $first]
  set next_inst [$block findInst $next]
  if {$first_inst == "NULL" || $next_inst == "NULL"} {
    result 0 hop/$group "$first or $next is not in the layout"
    continue
  }
  set into ""
  foreach iterm [[[$first_inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $next_inst} {
      set into "[[$iterm getInst] getName]/SI"
    }
  }
  if {$into eq ""} {
    result 0 hop/$group/in "no scan flop of the run follows $first"
  }
  foreach {hop pin} [list in $into out "[$next_inst getName]/SI"] {
    if {$pin eq ""} {
      continue
    }
    set path [find_timing_paths -to [get_pins $pin] -path_delay min]
    if {[llength $path] == 0} {
      result 0 hop/$group/$hop "no timed path to $pin"
      continue
    }
    set slack [get_property [lindex $path 0] slack]
    set ok [expr {$corner ne "fast" || $slack >= 0}]
    result $ok hop/$group/$hop "hold [ps $slack] ps to $pin (chain $chain)"
  }
}
close $runs
finish
