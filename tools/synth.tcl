lassign $argv out_dir sdc_file
source $out_dir/sources.tcl

set_thread_count $env(NUM_CORES)

# LIBRARIES
# LVT comes first, so it gives the flip-flops and the time unit. The macros'
# views are in ns and go last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Flip-flops with a Q output have no scan twin, and every flop is LVT as the
# timing budget assumes. Keep the platform's bars on tiny drives and leave
# scan cells and clock gates to the scan swap and the RTL.
set_dont_use {DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# RULES
# Registers keep their names, polarity and duplicates, so that the sign-off
# RTL check and the equivalence job pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# The units stay modules while the design is built, so that every cell is
# named under its unit (u_lane0.*) for regions and scan chains.
set_keep_hierarchy $unit_modules

# SOURCES AND CONSTRAINTS
set include_options {}
foreach dir $include_dirs {
  lappend include_options -include $dir
}
read_rtl -top $top -language 1800-2017 {*}$include_options $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt
