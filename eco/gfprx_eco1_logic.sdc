# CLOCKS
# The logic is synthesized for 450 ps, so that it meets the 941 ps of
# core_clk with the wires and clock skew of the routed block, which its own
# synthesis does not see. Times are in ps as the kit's libraries give them.
create_clock -name core_clk -period 450 [get_ports {clk_enable clk_discards}]

# INPUTS AND OUTPUTS
# The ports are 1.0 nets between 1.0 registers, and the routed database is
# timed as a whole. Each side takes a third of the period here.
set_input_delay 150 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk_enable clk_discards}]]
set_output_delay 150 -clock core_clk [all_outputs]
