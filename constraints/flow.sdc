# The scan inputs stay free in the layout flow, for hold repair on the shift
# paths from QN to SI.
set ::scan_free 1
source $::env(CONSTRAINTS_DIR)/func.sdc

# SCAN PORTS
# Timed as in scan shift, so that the inputs get buffers and their paths get
# hold repair. The chains of each domain are those of the shift constraints.
set scan_domains {
  core_clk {0 1 2 3 4 5 6 7}
  lane0_clk {8}
  lane1_clk {9}
  lane2_clk {10}
  lane3_clk {11}
  ring_clk {12}
}
foreach {clock chains} $scan_domains {
  set scan_port_clock [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$scan_port_clock -max 0 [get_ports scan_in[$chain]]
    set_input_delay {*}$scan_port_clock -min 0 [get_ports scan_in[$chain]]
  }
}

# LANE INPUTS IN SCAN SHIFT
# Shift holds every input to 0 ps after the mean clock arrival, which the
# capture flops' D pins must meet even though they load SI then. The bound
# is added to the pin window, so that hold repair meets both modes.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data[*] lane${lane}_valid lane${lane}_marker]]
  set_input_delay {*}[at_mean_arrival lane${lane}_clk] -min 0 -add_delay $lane_inputs
}
