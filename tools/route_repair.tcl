# REPAIR ON EXTRACTED WIRES
# Hold repaired on estimates still misses by about 2 ps on a few short
# QN to SI paths once the wires are extracted, so the routed design is
# repaired once more on extracted parasitics at both corners. The stock
# route stage never reads DONT_USE_CELLS, so the list is set here, or the
# repair takes the delay cells that it bars.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 1
