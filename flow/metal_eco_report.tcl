# One session for each corner and mode, as the views are timed.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

set report [open $::env(REPORT) w]
set tag "$::env(MODE) $::env(CORNER)"

# WHOLE DESIGN
puts $report [format "%s: worst setup %.1f ps, worst hold %.1f ps" $tag [worst_slack -max] [worst_slack -min]]

# NAMED ENDPOINTS
# The ECO's own pins, with the start of each worst path. A pin that is not
# an endpoint is timed through. In the start database a new path's pin
# may still be tied, and has no timed path.
set endpoints [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : {}}]
foreach pattern $endpoints {
  set pin [get_pins -quiet $pattern]
  if {[llength $pin] != 1} {
    puts $report "$tag endpoint $pattern matches [llength $pin] pins, one expected"
    close $report
    exit 1
  }
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {$path eq ""} {
      set path [find_timing_paths -through $pin -path_delay $delay]
    }
    if {$path eq ""} {
      puts $report [format "%s %-5s %-44s no timed path" $tag $kind [get_full_name $pin]]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%s %-5s %-44s %8.1f ps from %s" $tag $kind [get_full_name $pin] \
      [get_property $path slack] $start]
  }
}

# EVERY ENDPOINT
# Setup and hold slack of each register data pin, for the comparison with
# the start database. An unconstrained check reads inf.
set dump [open $::env(SLACKS) w]
foreach pin [all_registers -data_pins] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup ne "" && $setup < 1e29} {
    puts $dump [format "%s %.2f %.2f" [get_full_name $pin] $setup $hold]
  }
}
close $dump

# AGAINST THE START DATABASE
# Endpoints whose slack fell by more than 1 ps, and the largest falls.
if {[info exists ::env(BEFORE_SLACKS)]} {
  set before [dict create]
  set handle [open $::env(BEFORE_SLACKS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set before [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  set changes {setup {} hold {}}
  set handle [open $::env(SLACKS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line pin setup hold
    if {![dict exists $before $pin]} {
      puts $report "$tag new endpoint $pin"
      continue
    }
    lassign [dict get $before $pin] old_setup old_hold
    foreach kind {setup hold} old [list $old_setup $old_hold] new [list $setup $hold] {
      if {abs($old) < 1e29 && abs($new) < 1e29} {
        dict lappend changes $kind [list [expr {$new - $old}] $pin $old $new]
      }
    }
  }
  close $handle
  foreach kind {setup hold} {
    set sorted [lsort -real -index 0 [dict get $changes $kind]]
    set count 0
    foreach entry $sorted {
      if {[lindex $entry 0] < -1.0} {
        incr count
      }
    }
    puts $report [format "%s %s worse by over 1 ps at %d of %d endpoints" $tag $kind $count [llength $sorted]]
    foreach entry [lrange $sorted 0 4] {
      lassign $entry change pin old new
      puts $report [format "%s %-5s %-48s %8.1f -> %8.1f ps" $tag $kind $pin $old $new]
    }
  }
}
puts $report "$tag timing report complete"
close $report
