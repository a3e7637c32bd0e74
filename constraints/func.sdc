# CORE CLOCK PERIOD
# One layout serves two speed grades of core_clk: 941.18 ps (1.0625 GHz)
# and 833.33 ps (1.2 GHz). CORE_PERIOD_PS, a Tcl or environment variable,
# gives the period in ps: sign-off sets it in each mode's variables, and the
# layout flow exports the make variable of the same name. Without it the
# period is 941.18 ps.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 941.18
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "func.sdc: CORE_PERIOD_PS is not a period in ps: $core_period"
}
puts "func.sdc: core_clk period $core_period ps"

# The budgets on core_clk keep their share of the period at 1.0625 GHz: the
# parent's registers run on the same clock. Each is its 1.0625 GHz value
# times period / 941.18 ps, never a rounded share, so that at 941.18 ps the
# scale is exactly 1 and the budgets are exactly 425, 470 and 450 ps.
set core_scale [expr {$core_period / 941.18}]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane0_clk -period 1142.86 [get_ports lane0_clk]
create_clock -name lane1_clk -period 1142.86 [get_ports lane1_clk]
create_clock -name lane2_clk -period 1142.86 [get_ports lane2_clk]
create_clock -name lane3_clk -period 1142.86 [get_ports lane3_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# The layout flow reads these constraints with scan_free set and leaves
# scan_en and scan_in free, so that the shift paths from QN to SI get hold
# repair. Sign-off holds them as below.
if {![info exists ::scan_free] || !$::scan_free} {
  # scan_en is also the clock gates' test enable, and must be low in
  # functional use.
  set_case_analysis 0 [get_ports scan_en]

  # With scan_en low the first flop of each chain never loads scan_in.
  # Holding the inputs takes those SI pins out of functional timing, where
  # no budget is given for them.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays and checks are derated by
# 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# LANES, WEST EDGE
# The window is 250 ps either side of the rising edge at the clock pin.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_valid lane${lane}_marker]]
  set_input_delay -clock lane${lane}_clk -max 892.86 $lane_inputs
  set_input_delay -clock lane${lane}_clk -min 250 $lane_inputs
}

# BURST OUTPUT, EAST EDGE
# out_* 425 ps and out_ready 470 ps at 1.0625 GHz; 376.30 and 416.14 ps at
# 1.2 GHz.
set core_port_clock [at_mean_arrival core_clk]
set burst_outputs [get_ports {out_valid out_data[*] out_channel[*] out_sop out_eop out_error out_bytes[*]}]
set_output_delay {*}$core_port_clock -max [expr {425 * $core_scale}] $burst_outputs
set_output_delay {*}$core_port_clock -min 0 $burst_outputs
set_input_delay {*}$core_port_clock -max [expr {470 * $core_scale}] [get_ports out_ready]
set_input_delay {*}$core_port_clock -min 0 [get_ports out_ready]

# RESET, SOUTH EDGE
# 450 ps at 1.0625 GHz, 398.43 ps at 1.2 GHz.
set_input_delay {*}$core_port_clock -max [expr {450 * $core_scale}] [get_ports rst_n]
set_input_delay {*}$core_port_clock -min 0 [get_ports rst_n]

# RING, SOUTH EDGE
set ring_port_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_port_clock -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_port_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_port_clock -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_port_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN, SOUTH EDGE
# Chains 0 to 7 are on core_clk, 8 to 11 on the lane clocks and 12 on
# ring_clk.
set_output_delay -clock core_clk 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock lane0_clk 0 [get_ports {scan_out[8]}]
set_output_delay -clock lane1_clk 0 [get_ports {scan_out[9]}]
set_output_delay -clock lane2_clk 0 [get_ports {scan_out[10]}]
set_output_delay -clock lane3_clk 0 [get_ports {scan_out[11]}]
set_output_delay -clock ring_clk 0 [get_ports {scan_out[12]}]

# After stitching scan_out follows the last flop of its chain, but carries no
# data in functional use and must be ignored there.
set_false_path -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Lane and ring signals reach the core through two-flop synchronizers, or as
# FIFO words and held ring data that a synchronized pointer or toggle
# qualifies. A Gray pointer steps once per edge of the clock that launches
# it, so a bound under that clock's period keeps its bits less than one step
# apart where they are sampled, and keeps held data ahead of its qualifier.
# Into core_clk the launching clocks are the lanes (1142.86 ps) and the ring
# (4000 ps), whose periods do not change with the grade, and 941.18 ps lies
# under both at either grade.
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}] -to [get_clocks core_clk]

# The clocks are unrelated, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}] -to [get_clocks core_clk]

# Read pointers, the acknowledge toggle and the held read data go back to
# the lanes and the ring, launched by core_clk, so the bound is one core
# period and takes the period variable: at 833.33 ps a read pointer bit on a
# 900 ps path, legal under a 941.18 ps bound, could reach a lane after the
# next core step of another bit, and the lane would see the pointer two
# steps off and overwrite an unread entry.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# The clocks are unrelated, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# rst_n clears the lane and ring reset synchronizers asynchronously, and
# their second stage takes up a release that races the clock. A bound of one
# lane period keeps the assertion well inside the minimum reset length.
set_max_delay -ignore_clock_latency 1142.86 -from [get_ports rst_n] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# The release is synchronized in each domain, so it has no removal relation.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
