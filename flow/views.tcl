foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# CONSTRAINTS OF THE MODE
# Written as the timer holds them on the built tree, with the port budgets'
# reference pins resolved.
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
  exit
}

# PARASITICS
# Extracted once a corner. The other mode's session of that corner reads
# the same file.
if {[info exists ::env(SPEF_OUT)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
}
read_spef $::env(SPEF)

# TIMING MODEL
# One session for each corner and mode, because a model written with
# several corners loaded takes the slow clock to output at the fast one.
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(MODEL_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
