# SPARE FLOPS
# The tree builder had to reconnect their clock pins, so they become
# dont_touch only now, ahead of every repair.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 962 "$spare_flops spare flops set dont_touch"

# SCAN ORDER
source [file join [file dirname $::env(POST_CTS_TCL)] scan_order.tcl]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# REPAIR
# Setup and hold at both corners, then legal places for the new cells.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
