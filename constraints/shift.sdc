# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name lane0_clk -period 5000 [get_ports lane0_clk]
create_clock -name lane1_clk -period 5000 [get_ports lane1_clk]
create_clock -name lane2_clk -period 5000 [get_ports lane2_clk]
create_clock -name lane3_clk -period 5000 [get_ports lane3_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# Every scan flop loads SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# rst_n stays high while shifting, so the reset synchronizers, which are
# outside the chains, keep every domain out of reset.
set_case_analysis 1 [get_ports rst_n]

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

# CORE PORTS
set core_port_clock [at_mean_arrival core_clk]
set core_inputs [get_ports {out_ready rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_valid out_data[*] out_channel[*] out_sop out_eop out_error out_bytes[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_port_clock -max 2000 $core_inputs
set_input_delay {*}$core_port_clock -min 0 $core_inputs
set_output_delay {*}$core_port_clock -max 2000 $core_outputs
set_output_delay {*}$core_port_clock -min 0 $core_outputs

# LANE PORTS
# Chains 8 to 11 belong to lanes 0 to 3.
foreach lane {0 1 2 3} {
  set chain [expr {8 + $lane}]
  set lane_port_clock [at_mean_arrival lane${lane}_clk]
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_valid lane${lane}_marker scan_in[$chain]]]
  set_input_delay {*}$lane_port_clock -max 2000 $lane_inputs
  set_input_delay {*}$lane_port_clock -min 0 $lane_inputs
  set_output_delay {*}$lane_port_clock -max 2000 [get_ports scan_out[$chain]]
  set_output_delay {*}$lane_port_clock -min 0 [get_ports scan_out[$chain]]
}

# RING PORTS
set ring_port_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[12]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[12]}]
set_input_delay {*}$ring_port_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_port_clock -min 0 $ring_inputs
set_output_delay {*}$ring_port_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_port_clock -min 0 $ring_outputs

# CLOCK CROSSINGS
# No chain crosses a domain, and with scan_en high no flop loads its D input,
# so the functional crossings carry nothing while shifting. They keep a bound
# of one shift period.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}] -to [get_clocks core_clk]

# The clocks are unrelated, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}] -to [get_clocks core_clk]

# The crossings back to the lanes and the ring carry nothing either while
# shifting, and keep the same bound.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]

# The clocks are unrelated, so these crossings have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
