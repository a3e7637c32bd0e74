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
