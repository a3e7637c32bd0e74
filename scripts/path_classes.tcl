# CLASS RULES
# The first rule that matches a path decides its class. A rule gives the
# launch and capture clocks with their edges (as in core_clk/fall) and the
# start and end pins, each as a glob or a list of globs. A pin is named
# kind:pin, where kind is reg (a register or clock gate), macro or port.
# Paths that meet no rule form a class named after their start and end units.
#
# Shift paths into SI are timed in this mode, because the chains are
# stitched, but belong to no functional class, so they are taken first.
set class_names {
  1 "half-cycle into SRAM input registers"
  2 "SRAM clock to output"
  3 "per-tributary context loops"
  4 "GFP-F header chain"
  5 "calendar and GMP"
  6 "scheduler and output FIFO"
  7 "ports at the scaled budgets"
  8 "crossing bounds"
}

set framer_context {reg:u_framer.current* reg:u_framer.g_context*}
set gfp_context {
  reg:u_gfp.u_header.g_tail* reg:u_gfp.u_sync.g_context* reg:u_gfp.u_descramble.g_history* reg:u_gfp.u_frame.g_frame*
  reg:u_gfp.u_*.read_* reg:u_gfp.u_*.last_* reg:u_gfp.u_*.forward* reg:u_gfp.u_sync.abort_here*
}
set assembler_context {
  reg:u_assembler.g_ctx* reg:u_assembler.u_ctx* reg:u_assembler.forward* reg:u_assembler.abort_now* reg:u_assembler.pending*
}
set slot_gmp {
  reg:u_slot.accumulator* reg:u_slot.cm_* reg:u_slot.u_cm_gate* reg:u_slot.r3_* reg:u_slot.period*
  reg:u_slot.slot_count* reg:u_slot.lowest_slot* reg:u_slot.has_slot* reg:u_slot.u_size_gate* reg:u_slot.out_*
}
set slot_calendar {reg:u_slot.standby* reg:u_slot.u_standby_gate* reg:u_slot.active* reg:u_slot.commit_pending* reg:u_slot.r2_*}

set class_rules [list \
  [list "scan shift"   "scan shift"                    *              *                   *                */SI] \
  [list 1 "packet buffer inputs"                       core_clk/rise  *                   core_clk/fall    reg:g_bank*.u_bank.*] \
  [list 1 "page link inputs"                           core_clk/rise  *                   core_clk/fall    reg:u_page_link.*] \
  [list 1 "burst descriptor inputs"                    core_clk/rise  *                   core_clk/fall    reg:u_burst_desc.*] \
  [list 1 "counter memory inputs"                      core_clk/rise  *                   core_clk/fall    reg:u_stats.u_stat_ram*] \
  [list 2 "SRAM read"                                  core_clk*      macro:*             *                *] \
  [list 3 "framer context read"                        core_clk*      $framer_context     core_clk*        reg:u_framer.*] \
  [list 3 "framer context update"                      core_clk*      reg:u_framer.*      core_clk*        $framer_context] \
  [list 3 "GFP-F context read"                         core_clk*      $gfp_context        core_clk*        reg:u_gfp.*] \
  [list 3 "GFP-F context update"                       core_clk*      reg:u_gfp.*         core_clk*        $gfp_context] \
  [list 3 "assembler context read"                     core_clk*      $assembler_context  core_clk*        reg:u_assembler.*] \
  [list 3 "assembler context update"                   core_clk*      reg:u_assembler.*   core_clk*        $assembler_context] \
  [list 4 "header candidates and cHEC"                 core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_header.*] \
  [list 4 "chain tables"                               core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_chain.*] \
  [list 4 "delineation"                                core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_sync.*] \
  [list 4 "byte map"                                   core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_bytemap.*] \
  [list 4 "compaction"                                 core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_compact.*] \
  [list 4 "descrambler"                                core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_descramble.*] \
  [list 4 "payload header and client runs"             core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.u_frame.*] \
  [list 4 "client bytes out"                           core_clk*      reg:u_gfp.*         core_clk*        reg:u_gfp.*] \
  [list 5 "GMP data or stuff"                          core_clk*      reg:u_slot.*        core_clk*        $slot_gmp] \
  [list 5 "calendar"                                   core_clk*      reg:u_slot.*        core_clk*        $slot_calendar] \
  [list 5 "ODUC frame and multiframe"                  core_clk*      reg:u_slot.*        core_clk*        reg:u_slot.*] \
  [list 5 "calendar write and status"                  core_clk*      *                   core_clk*        reg:u_slot.*] \
  [list 5 "calendar and GMP readout"                   core_clk*      reg:u_slot.*        core_clk*        *] \
  [list 6 "scheduler"                                  core_clk*      reg:u_scheduler.*   core_clk*        reg:u_scheduler.*] \
  [list 6 "into the scheduler"                         core_clk*      *                   core_clk*        reg:u_scheduler.*] \
  [list 6 "from the scheduler"                         core_clk*      reg:u_scheduler.*   core_clk*        *] \
  [list 6 "link and descriptor capture"                core_clk*      *                   core_clk*        {reg:u_page_link.* reg:u_burst_desc.*}] \
  [list 7 "input port"                                 core_clk*      port:*              *                *] \
  [list 7 "output port"                                *              *                   core_clk*        port:*] \
  [list 8 "core to lane or ring bound"                 core_clk*      *                   {lane*_clk* ring_clk*}  *] \
  [list 8 "lane or ring to core bound"                 {lane*_clk* ring_clk*}  *          core_clk*        *] \
  [list "SRAM input registers to macros" "SRAM inputs" core_clk/fall  *                   core_clk*        macro:*] \
  [list "core reset"   "core reset"                    core_clk*      reg:rst_*           core_clk*        *] \
  [list statistics     "statistics"                    core_clk*      reg:u_stats.*       core_clk*        reg:u_stats.*] \
  [list "ring registers" "ring registers"              core_clk*      reg:u_ring.*        core_clk*        reg:u_ring.*] \
  [list deskew         "deskew"                        core_clk*      {reg:u_deskew.* reg:u_lane*}  core_clk*  reg:u_deskew.*] \
  [list "lane FIFO read" "lane FIFO read"              core_clk*      reg:u_lane*         core_clk*        reg:u_lane*] \
  [list framer         "framer"                        core_clk*      reg:u_framer.*      core_clk*        reg:u_framer.*] \
  [list assembler      "assembler"                     core_clk*      reg:u_assembler.*   core_clk*        reg:u_assembler.*] \
]

proc matches {subject patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $subject]} { return 1 }
  }
  return 0
}

# Unit of an end: the first level of its name, or the bank wrapper.
proc unit_of {end} {
  lassign [split $end :] kind name
  if {$kind eq "port"} { return ports }
  set levels [split $name .]
  if {[llength $levels] == 1} { return top }
  if {[string match g_bank* [lindex $levels 0]]} { return u_bank }
  return [lindex $levels 0]
}

proc classify {launch from capture to} {
  foreach rule $::class_rules {
    lassign $rule class label launch_rule from_rule capture_rule to_rule
    if {[matches $launch $launch_rule] && [matches $from $from_rule] && [matches $capture $capture_rule] && [matches $to $to_rule]} {
      return [list $class $label]
    }
  }
  set start_unit [unit_of $from]
  set end_unit [unit_of $to]
  if {$start_unit eq $end_unit} { return [list $start_unit none] }
  return [list "$start_unit to $end_unit" none]
}

proc class_title {class} {
  if {[dict exists $::class_names $class]} { return "$class [dict get $::class_names $class]" }
  return "9 $class"
}

# Classes in the order of the list above, then the others by name.
proc class_order {classes} {
  set numbered [lsort -integer [lmap class $classes { if {![string is integer $class]} continue; set class }]]
  set named [lsort [lmap class $classes { if {[string is integer $class]} continue; set class }]]
  concat $numbered $named
}

# kind:pin of a path end.
proc end_name {pin} {
  if {[$pin is_top_level_port]} { return "port:[get_full_name $pin]" }
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "reg"}]
  return "$kind:[get_full_name $pin]"
}

# Active edge of the register or macro that launches from this pin.
proc launch_edge {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set name [$cell name]
  if {![info exists ::active_edge($name)]} {
    set ::active_edge($name) ""
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q"} { set ::active_edge($name) [[lindex [$arcs timing_arcs] 0] from_edge_name] }
    }
  }
  return $::active_edge($name)
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return none }
  return [get_full_name $clock]
}

# Centre of the instance, or of the port's pin shape, in um.
proc location {pin} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [sta::sta_pin_to_port $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

# Failing paths of one side, one per endpoint pin, worst first. The path
# ends are read at once, because the next search frees them.
proc failing_ends {side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max 0] {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= 0} continue
    incr ::path_ends($side)
    set end_pin [get_property $end endpoint]
    set key [get_full_name $end_pin]
    if {[dict exists $worst $key] && [dict get $worst $key slack] <= $slack} continue
    set capture [clock_name [get_property $end endpoint_clock]]
    set edge [$end target_clk_edge]
    if {$edge ne "NULL" && $edge ne ""} {
      set capture "$capture/[expr {[$edge transition] eq "v" ? "fall" : "rise"}]"
    }
    set start_pin [get_property $end startpoint]
    set launch [clock_name [get_property $end startpoint_clock]]
    if {[launch_edge $start_pin] ne ""} { set launch "$launch/[launch_edge $start_pin]" }
    dict set worst $key [dict create slack $slack start_pin $start_pin end_pin $end_pin \
      launch $launch capture $capture role [$end check_role]]
  }
  lsort -real -index 1 [lmap key [dict keys $worst] { list [dict get $worst $key] [dict get $worst $key slack] }]
}

# Figures of one full_clock_expanded path report with the fields
# fanout, cap, slew and input_pins.
proc path_figures {text start_pin end_pin} {
  set lines [split $text \n]
  set header_at [lsearch -regexp $lines {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$}]
  if {$header_at < 0} { error "no column header in the path report of $end_pin" }
  set columns {}
  foreach {name} {Fanout Cap Slew Delay Time} {
    regexp -indices "$name" [lindex $lines $header_at] span
    dict set columns [lindex $span 1] $name
  }

  # ROWS
  set rows {}
  set section 1
  foreach line [lrange $lines [expr {$header_at + 2}] end] {
    if {[regexp {^-+$} $line]} break
    if {[string trim $line] eq ""} {
      if {[llength $rows]} { set section 2 }
      continue
    }
    set row [dict create section $section]
    set tokens [regexp -all -indices -inline {\S+} $line]
    set index 0
    while {$index < [llength $tokens]} {
      lassign [lindex $tokens $index] first last
      set token [string range $line $first $last]
      if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $token]} break
      if {![dict exists $columns $last]} { error "cannot parse the path report of $end_pin: '$line'" }
      dict set row [dict get $columns $last] $token
      incr index
    }
    if {$index < [llength $tokens] && [string range $line {*}[lindex $tokens $index]] in {^ v}} {
      incr index
    }
    if {$index >= [llength $tokens]} { error "cannot parse the path report of $end_pin: '$line'" }
    set description [string trim [string range $line [lindex $tokens $index 0] end]]
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock edge]} {
      dict set row type edge
      dict set row edge $edge
    } elseif {[regexp {^(\S+) \(([^)]+)\)$} $description -> pin cell]} {
      dict set row type pin
      dict set row pin $pin
      dict set row cell $cell
    } elseif {$description in {"clock source latency" "clock network delay (propagated)" "clock network delay (ideal)"}} {
      dict set row type clock
    } elseif {$description in {"data arrival time" "data required time"}} {
      dict set row type total
    } elseif {$description in {"input external delay" "output external delay"}} {
      dict set row type external
    } elseif {[regexp {^(clock uncertainty|clock reconvergence pessimism|library (setup|recovery) time|max_delay|clock gating setup time)$} $description]} {
      dict set row type check
      dict set row what $description
    } else {
      error "cannot parse the path report of $end_pin: unknown line '$description'"
    }
    if {![dict exists $row Time]} { error "cannot parse the path report of $end_pin: no time in '$line'" }
    lappend rows $row
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "no slack in the path report of $end_pin" }

  # LAUNCH AND DATA PATH
  set launch [lmap row $rows { if {[dict get $row section] != 1} continue; set row }]
  set capture [lmap row $rows { if {[dict get $row section] != 2} continue; set row }]
  set start_at -1
  for {set index 0} {$index < [llength $launch]} {incr index} {
    set row [lindex $launch $index]
    if {[dict get $row type] eq "pin" && [dict get $row pin] eq $start_pin} { set start_at $index; break }
  }
  if {$start_at < 0} { error "startpoint $start_pin not found in its path report" }
  set arrival_at [lsearch -exact [lmap row $launch { dict get $row type }] total]
  set last_row [lindex $launch [expr {$arrival_at - 1}]]
  if {$arrival_at < 1 || [dict get $last_row type] ne "pin" || [dict get $last_row pin] ne $end_pin} {
    error "endpoint $end_pin not found in its path report"
  }

  set edge_time 0.0
  set launch_edge none
  foreach row [lrange $launch 0 $start_at] {
    if {[dict get $row type] eq "edge"} { set edge_time [dict get $row Time]; set launch_edge [dict get $row edge] }
  }
  set before [expr {$start_at - 1}]
  if {$before >= 0 && [dict get [lindex $launch $before] type] eq "external"} { incr before -1 }
  set launch_latency -
  if {$launch_edge ne "none" && $before >= 0} {
    set launch_latency [format %.1f [expr {[dict get [lindex $launch $before] Time] - $edge_time}]]
  }

  set cell 0.0
  set wire 0.0
  set depth 0
  set buffers 0
  set fanout 0
  set index $start_at
  foreach row [lrange $launch $start_at [expr {$arrival_at - 1}]] {
    if {[dict get $row type] ne "pin"} { error "cannot parse the data path of $end_pin: a [dict get $row type] line inside it" }
    if {[dict exists $row Fanout]} {
      set cell [expr {$cell + [dict get $row Delay]}]
      set fanout [expr {max($fanout, [dict get $row Fanout])}]
      if {$index > $start_at} {
        incr depth
        if {[regexp {^(BUF|INV|HB)} [dict get $row cell]]} { incr buffers }
      }
    } else {
      set wire [expr {$wire + [dict get $row Delay]}]
    }
    incr index
  }

  # The sum of the rounded steps must give the arrival, or a line was missed.
  set first_time [expr {[dict get [lindex $launch $start_at] Time] - [dict get [lindex $launch $start_at] Delay]}]
  set arrival [dict get [lindex $launch $arrival_at] Time]
  if {abs($first_time + $cell + $wire - $arrival) > 0.05 * ($arrival_at - $start_at) + 0.11} {
    error "the data path steps of $end_pin do not add up to its arrival"
  }

  # CAPTURE
  set capture_edge none
  set capture_latency -
  set edge_time 0.0
  set last_clock ""
  set pessimism -
  foreach row $capture {
    if {[dict get $row type] eq "check" && [dict get $row what] eq "clock reconvergence pessimism"} {
      set pessimism [dict get $row Delay]
    }
  }
  foreach row $capture {
    set type [dict get $row type]
    if {$type eq "edge"} {
      set capture_edge [dict get $row edge]
      set edge_time [dict get $row Time]
    } elseif {$type in {clock pin}} {
      set last_clock [dict get $row Time]
    } else {
      break
    }
  }
  if {$capture_edge ne "none" && $last_clock ne ""} {
    set capture_latency [format %.1f [expr {$last_clock - $edge_time}]]
  }

  dict create slack $slack depth $depth buffers $buffers cell [format %.1f $cell] wire [format %.1f $wire] \
    fanout $fanout launch_edge $launch_edge capture_edge $capture_edge \
    launch_latency $launch_latency capture_latency $capture_latency pessimism $pessimism
}

proc read_extracted {spef divider} {
  if {$divider ne "/"} { sta::set_path_divider $divider }
  read_spef $spef
  if {$divider ne "/"} { sta::set_path_divider / }
}

proc check_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
  if {![file readable $::env($variable)]} { error "$variable names no readable file: $::env($variable)" }
  return $::env($variable)
}

if {[catch {

  # INPUTS
  set started [clock seconds]
  foreach variable {LIBS CORE_PERIOD_PS REPORT PATHS} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} { error "$variable is not set" }
  }
  set stage_db [check_file STAGE_DB]
  set mode_sdc [check_file MODE_SDC]
  set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
  if {$spef ne "" && ![file readable $spef]} { error "SPEF names no readable file: $spef" }
  set libs $::env(LIBS)
  foreach lib $libs {
    if {![file readable $lib]} { error "LIBS names no readable file: $lib" }
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set report_file $::env(REPORT)
  set paths_file $::env(PATHS)
  file delete -force $report_file $paths_file

  # A routed database with extracted parasitics has its clock tree, a placed
  # one has ideal clocks. CLOCK_TREE_BUILT overrides the guess.
  set tree_built [expr {$spef ne ""}]
  if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) ne ""} {
    set tree_built [expr {!!$::env(CLOCK_TREE_BUILT)}]
  }

  # LIBERTY AND DATABASE
  # The crossings between core_clk and the lane and ring clocks are bounded
  # by set_max_delay, so the note that they share no period (STA-1010) is
  # expected, and would fill every path report.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
    suppress_message STA 1010
  }
  foreach lib $libs { read_liberty $lib }
  if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} { error "the Liberty time unit is not 1 ps, and $::env(MODE_SDC) gives ps" }
  if {[catch {read_db $stage_db} message]} { error "cannot read STAGE_DB $stage_db: $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$stage_db holds no block" }
  set design [$block getName]

  # PARASITICS
  if {$spef ne ""} {
    if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider]} { error "no DIVIDER in the header of $spef" }
    set divider [lindex $divider 1]
    if {$divider ne "/" && [info commands sta::set_path_divider] eq ""} {
      error "the SPEF divider is $divider, and this tool reads only /"
    }
    read_extracted $spef $divider
    set parasitics "extracted, $spef"
  } else {
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement ($flow_home/platforms/asap7/setRC.tcl)"
  }

  # CONSTRAINTS
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built $tree_built
  set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
  read_sdc $mode_sdc
  if {$::clock_tree_built} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # The port budgets ask for clock arrivals while the SDC is read, and the
  # timer then keeps each net's reduced model, so sign-off reads the
  # parasitics again afterwards. The same is done here.
  if {$spef ne ""} {
    read_extracted $spef $divider
  } else {
    estimate_parasitics -placement
  }

  # FAILING ENDPOINTS
  array set ::path_ends {max 0 min 0}
  set setup_ends [failing_ends max]
  set hold_ends [failing_ends min]
  set tool_wns [worst_slack -max]
  set tool_tns [total_negative_slack -max]
  set tool_hold [worst_slack -min]
  set timed [clock seconds]

  # CLASSES
  foreach side {max min} ends [list $setup_ends $hold_ends] {
    set outside($side) 0
    set members($side) {}
    foreach item $ends {
      set member [lindex $item 0]
      set launch [dict get $member launch]
      set capture [dict get $member capture]
      if {![string match core_clk* $launch] && ![string match core_clk* $capture]} {
        incr outside($side)
        continue
      }
      set from [end_name [dict get $member start_pin]]
      set to [end_name [dict get $member end_pin]]
      lassign [classify $launch $from $capture $to] class rule
      dict set member rule $rule
      dict lappend members($side) $class $member
    }
  }

  # WORST PATHS
  set paths_text ""
  set worst_paths {}
  foreach class [class_order [dict keys $members(max)]] {
    set ranked [lsort -real -index 0 [lmap member [dict get $members(max) $class] { list [dict get $member slack] $member }]]
    set number 0
    foreach item [lrange $ranked 0 2] {
      set member [lindex $item 1]
      incr number
      set start_pin [dict get $member start_pin]
      set end_pin [dict get $member end_pin]
      set start_name [get_full_name $start_pin]
      set end_name [get_full_name $end_pin]
      if {[$start_pin is_top_level_port]} {
        set selection [list -from $start_pin -to $end_pin]
      } else {
        set selection [list -from [$start_pin instance] -through $start_pin -to $end_pin]
      }
      sta::redirect_string_begin
      set status [catch {
        report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
      } message]
      set text [sta::redirect_string_end]
      if {$status} { error "report_checks from $start_name to $end_name: $message" }
      if {[regexp -all {Startpoint:} $text] != 1} { error "report_checks gave no single path from $start_name to $end_name" }
      set figures [path_figures $text $start_name $end_name]
      if {abs([dict get $figures slack] - [dict get $member slack]) > 0.051} {
        error "the path report of $end_name gives slack [dict get $figures slack], the search [format %.3f [dict get $member slack]]"
      }
      lassign [location $start_pin] x0 y0
      lassign [location $end_pin] x1 y1
      dict set figures distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
      dict set figures start $start_name
      dict set figures endpoint $end_name
      dict set figures number $number
      dict lappend worst_paths $class $figures
      append paths_text "==== Class [class_title $class], path $number of [llength $ranked]\n$text\n"
    }
  }

  # REPORT
  set out {}
  lappend out "Failing endpoints of core_clk by class, design $design"
  lappend out ""
  lappend out "Database          $stage_db"
  lappend out "Parasitics        $parasitics"
  lappend out "Clocks            [expr {$::clock_tree_built ? "propagated (clock tree built)" : "ideal (no clock tree)"}]"
  lappend out "Constraints       $mode_sdc, CORE_PERIOD_PS $::env(CORE_PERIOD_PS)"
  lappend out "Liberty           [llength $libs] files"
  foreach lib $libs { lappend out "                  $lib" }
  lappend out "Tool              [info nameofexecutable]"
  lappend out ""
  lappend out "SUMMARY"
  lappend out [format "%-44s %10s" "Setup WNS, whole mode (ps)" [format %.3f $tool_wns]]
  lappend out [format "%-44s %10s" "Setup TNS, whole mode (ps)" [format %.3f $tool_tns]]
  lappend out [format "%-44s %10d" "Failing setup path ends, whole mode" $::path_ends(max)]
  lappend out [format "%-44s %10d" "Failing setup endpoints, whole mode" [llength $setup_ends]]
  lappend out [format "%-44s %10d" "Failing setup endpoints outside core_clk" $outside(max)]
  lappend out [format "%-44s %10s" "Hold worst slack, whole mode (ps)" [format %.3f $tool_hold]]
  lappend out [format "%-44s %10d" "Failing hold path ends, whole mode" $::path_ends(min)]
  lappend out [format "%-44s %10d" "Failing hold endpoints, whole mode" [llength $hold_ends]]
  lappend out [format "%-44s %10d" "Failing hold endpoints outside core_clk" $outside(min)]
  lappend out ""
  lappend out "Every endpoint counts once, by its worst path. TNS is the sum of the"
  lappend out "negative endpoint slacks. A path of core_clk is launched or captured"
  lappend out "by core_clk."
  lappend out ""

  foreach side {max min} title {"SETUP CLASSES" "HOLD CLASSES"} {
    lappend out $title
    lappend out [format "%-48s %6s %10s %11s  %s" Class Count "Worst ps" "TNS ps" "Worst endpoint"]
    set total_count 0
    set total_tns 0.0
    foreach class [class_order [dict keys $members($side)]] {
      set slacks [lmap member [dict get $members($side) $class] { dict get $member slack }]
      set worst [tcl::mathfunc::min {*}$slacks]
      set tns [tcl::mathop::+ {*}$slacks]
      set worst_member [lindex [dict get $members($side) $class] [lsearch -exact -real $slacks $worst]]
      lappend out [format "%-48s %6d %10.1f %11.1f  %s" [class_title $class] [llength $slacks] $worst $tns \
        [get_full_name [dict get $worst_member end_pin]]]
      incr total_count [llength $slacks]
      set total_tns [expr {$total_tns + $tns}]
    }
    if {$total_count == 0} { lappend out "(none)" }
    lappend out [format "%-48s %6d %10s %11.1f" "Total" $total_count "" $total_tns]
    lappend out ""
  }

  lappend out "WORST PATHS OF EACH SETUP CLASS"
  lappend out "Depth counts the combinational cells after the startpoint, with the"
  lappend out "buffers and inverters among them in parentheses. Cell delay includes"
  lappend out "the startpoint's clock to output. Latency is the clock arrival at the"
  lappend out "launching and capturing pin less the ideal edge, with the OCV"
  lappend out "derates, and CRPR is the common clock path pessimism given back."
  lappend out "Distance is the Manhattan distance between the start and end"
  lappend out "instance centres or port pins (um). The full reports are in"
  lappend out "$paths_file."
  foreach class [class_order [dict keys $worst_paths]] {
    lappend out ""
    lappend out "Class [class_title $class]"
    lappend out [format "  %-2s %8s %9s %7s %7s %6s %9s %8s %8s %6s  %s" # "Slack" "Depth" "Cell" "Wire" "Fanout" "Distance" "Launch" "Capture" "CRPR" "Edges"]
    foreach figures [dict get $worst_paths $class] {
      dict with figures {
        lappend out [format "  %-2s %8s %9s %7s %7s %6s %9s %8s %8s %6s  %s" $number $slack "$depth ($buffers)" $cell $wire $fanout \
          $distance $launch_latency $capture_latency $pessimism [expr {$launch_edge eq "none" ? "-" : "$launch_edge to $capture_edge"}]]
        lappend out "     from $start"
        lappend out "     to   $endpoint"
      }
    }
  }
  lappend out ""

  foreach side {max min} title {"SETUP ENDPOINTS" "HOLD ENDPOINTS"} {
    lappend out $title
    lappend out [format "%9s  %-38s %-30s %-9s %-28s %s" "Slack ps" Class Rule Check Clocks "Endpoint <- startpoint"]
    foreach class [class_order [dict keys $members($side)]] {
      foreach item [lsort -real -index 0 [lmap member [dict get $members($side) $class] { list [dict get $member slack] $member }]] {
        set member [lindex $item 1]
        dict with member {
          lappend out [format "%9.1f  %-38s %-30s %-9s %-28s %s <- %s" $slack [class_title $class] $rule $role \
            "$launch>$capture" [get_full_name $end_pin] [get_full_name $start_pin]]
        }
      }
    }
    lappend out ""
  }

  # INTERFACES
  # The worst setup and hold path of each interface whose budget or bound
  # follows the core period, failing or not. The crossings have no hold
  # relation, which the constraints declare false.
  set core_outputs [get_ports {out_valid out_data[*] out_channel[*] out_sop out_eop out_error out_bytes[*]}]
  set far_clocks [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
  set interfaces [list \
    "out_* outputs, core_clk"             [list -to $core_outputs] \
    "out_ready input, core_clk"           [list -from [get_ports out_ready]] \
    "rst_n input, core_clk"               [list -from [get_ports rst_n] -to [get_clocks core_clk]] \
    "core_clk into lane and ring clocks"  [list -from [all_registers -clock core_clk] -to $far_clocks] \
    "lane and ring clocks into core_clk"  [list -from $far_clocks -to [get_clocks core_clk]] \
    "rst_n into lane and ring clocks"     [list -from [get_ports rst_n] -to $far_clocks]]
  lappend out "INTERFACES"
  lappend out [format "%-38s %10s %10s  %s" Interface "Setup ps" "Hold ps" "Worst setup endpoint"]
  foreach {name selection} $interfaces {
    set worst {}
    foreach side {max min} {
      if {$side eq "min" && [string match "* into *" $name]} {
        lappend worst "false"
        continue
      }
      set found [find_timing_paths -path_delay $side -group_path_count 1 {*}$selection]
      if {[llength $found] == 0} { error "no $side path for the interface $name" }
      set path [lindex $found 0]
      lappend worst [format %.1f [get_property $path slack]]
      if {$side eq "max"} { set endpoint [get_full_name [get_property $path endpoint]] }
    }
    lappend out [format "%-38s %10s %10s  %s" $name {*}$worst $endpoint]
  }
  lappend out ""

  lappend out "Run time [expr {[clock seconds] - $started}] s, of which loading and timing [expr {$timed - $started}] s."
  lappend out "path classes complete"

  set channel [open $paths_file w]
  puts -nonewline $channel $paths_text
  close $channel
  set channel [open $report_file w]
  puts $channel [join $out \n]
  close $channel
  puts "path_classes: [llength $setup_ends] failing setup endpoints, report in $report_file"

} message]} {
  puts stderr "path_classes: ERROR $message"
  exit 1
}
