# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps are the block's supply pins, where the parent's M8 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
#
# A parent's M8 feeds each net every 20 um along each M7 strap. With M7
# pairs 10.8 um apart, VSS dropped 1.42% on the workload, most of it along
# the M7 straps between those feeds. Pairs 5.4 um apart, with the M5 straps
# at 2.7 um, halve the current of each.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, under the 45 nm that the
# kit's rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# The SRAMs bring their supply in M4 rails across the whole macro. M5 straps
# cross them and drop vias to every rail. At the core's 5.4 um pitch a
# register file of 8.4 um got two pairs and dropped 2.3% at its pins, so the
# straps over the macros stand five times as close.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {0.5 1.0 0.5 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# The register files draw 5.8 mW each in sign-off's power, over an area
# of 8.4 x 28 um, and their supply pins were the worst points of the
# block's drop. Their M5 straps are 0.216 um wide rather than 0.12.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.5 1.0 0.5 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
