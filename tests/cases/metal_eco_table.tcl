# FUNCTIONAL NETS
# Bit 22 of the scratch register is in the ring node in 1.4.1 and 2.0,
# and spare_g070 is the group nearest to it, about 6 um away in 1.4.1,
# whose tie net is wired on M1 to M3 alone.
set eco_nets {
  scratch_n  {qn u_ring.u_regs.scratch[22]}
}

# SPARE CELLS
# The inverter gains the register's QN as a new load, so that net keeps
# its wiring and gets a branch. Its output is a new net into one NAND2
# input, whose other input stays on the tie net, which loses two pins and
# is routed again.
set eco_cells {
  {spare_g070_inv_1 "scratch bit 22, from its QN"
    {A scratch_n Y scratch}}
  {spare_g070_nand2_1 "load of the new net"
    {A scratch}}
}

set eco_reconnect {}

set eco_unchained {}
