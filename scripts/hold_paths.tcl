set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# LIBRARIES, LAYOUT AND CONSTRAINTS
# Both corners are loaded because the flow's written SDC names slow cells
# as input drivers. Paths are reported at the fast corner alone.
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Sinks and spare flops on the leaf net that clocks an instance.
proc leaf_load {inst_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    return {"" ""}
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK CLKN} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks 0
    set spares 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr sinks
      }
      if {[string match spare_* [[$load getInst] getName]]} {
        incr spares
      }
    }
    return [list $sinks $spares]
  }
  return {"" ""}
}

# WORST HOLD PATH OF EACH ENDPOINT
# The expanded report gives the clock cells of both sides, the pessimism
# credit and the delay of every hold buffer on the data side.
set columns {endpoint startpoint start_kind slack launch capture crpr hold_time uncertainty data hold_delay hold_count
  launch_path capture_path leaf_sinks leaf_spares}
set out [open $::env(OUT) w]
puts $out [join $columns "\t"]
set scratch $::env(OUT).path
set list_file [open $::env(ENDPOINTS)]
set endpoints [split [string trim [read $list_file]] "\n"]
close $list_file

foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    puts $out "$name\tmissing"
    continue
  }
  report_checks -scenes fast -path_delay min -to $pin -format full_clock_expanded -digits 3 > $scratch
  set report_file [open $scratch]
  set text [read $report_file]
  close $report_file
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    puts $out "$name\tunconstrained"
    continue
  }

  set side launch
  set on_clock 1
  set launch ""
  set capture ""
  set arrival ""
  set slack ""
  set crpr 0.0
  set hold_time 0.0
  set uncertainty 0.0
  set hold_delay 0.0
  set hold_count 0
  set launch_path {}
  set capture_path {}
  set last_time 0.0
  foreach line [split $text "\n"] {
    if {$side eq "launch" && [regexp {(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
      set side capture
      set on_clock 1
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time point cell]} {
      set owner [file dirname $point]
      if {$on_clock && $side eq "launch" && $owner eq $start} {
        set launch $time
        set on_clock 0
      } elseif {$on_clock && $side eq "capture" && $owner eq $end} {
        set capture $time
        set on_clock 0
      } elseif {$on_clock && $cell ne "in"} {
        lappend ${side}_path $owner
      } elseif {!$on_clock && $side eq "launch" && [regexp {^hold\d+/Y$} $point]} {
        set hold_delay [expr {$hold_delay + $delay}]
        incr hold_count
      }
      set last_time $time
    } elseif {$on_clock && $side eq "launch" && [string match "*input external delay*" $line]} {
      set launch $last_time
      set on_clock 0
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> uncertainty]} {
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr]} {
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> hold_time]} {
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    }
  }
  set data [expr {$launch eq "" ? "" : $arrival - $launch}]
  set start_kind [expr {[llength [get_ports -quiet $start]] ? "port" : "register"}]
  lassign [leaf_load $end] leaf_sinks leaf_spares
  puts $out [join [list $name $start $start_kind $slack $launch $capture $crpr $hold_time $uncertainty $data $hold_delay $hold_count \
    [join $launch_path ,] [join $capture_path ,] $leaf_sinks $leaf_spares] "\t"]
}
close $out
file delete $scratch
