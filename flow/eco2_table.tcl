# FUNCTIONAL NETS
# Each name is found in the 1.4.1 database by its query: the QN net of a
# register, the output of the single inverter on a register's QN, or a net
# by its name, whose driver must have the master given. A register is
# named as in the RTL, and its instance is that name with the suffix that
# synthesis gave it. The named nets were identified by evaluating the
# cones of the read multiplexer and of the state decode over the address,
# state and write registers, and the reset net is the reset tree's branch
# nearest the flop's group. Each carries exactly the function below.
#   core_reset_n        not rst_pipe[2], the core reset
#   access              state is ACCESS
#   status_select       address is 0003, STATUS
#   page_zero           address bits 15:8 are 0
#   offset_high_zero    address bits 7:4 are 0
#   offset_low_one      address bits 3:0 are 0001
#   read21_term         an input of the OR tree of read data bit 21
#   read8_term          an input of the OR tree of read data bit 8
set eco_nets {
  marker_event_n     {qn u_ring.u_regs.event_q[0]}
  overflow_event_n   {qn u_ring.u_regs.event_q[1]}
  core_reset_n       {named net4472 BUFx4}
  access             {named u_ring._0775_ AND2x2}
  access_write       {inverted_qn u_ring.u_regs.access_write}
  wdata21_n          {qn u_ring.u_regs.access_wdata[21]}
  status_select      {named net2288 BUFx3}
  page_zero          {named u_ring._0578_ AND4x2}
  offset_high_zero   {named net2203 AND3x2}
  offset_low_one     {named u_ring._1058_ AND2x2}
  read21_term        {named u_ring._1862_ AO332x1}
  read8_term         {named u_ring._1373_ AO332x1}
}

# SPARE CELLS
# Instance, function, and each pin with its net. A name that is not a
# functional net above is a new net, eco2_NAME in the database. Inputs tied
# together make a two-input function of a wider cell. The STATUS and CONFIG
# terms join the read multiplexer at OR inputs ahead of its COUNT select,
# on branches with over 280 ps of setup slack at SS, so they need no COUNT
# term of their own.
set eco_cells {
  {spare_g056_nand2_1 "re-hunt: marker mismatch or overflow counted"
    {A marker_event_n B overflow_event_n Y rehunt}}
  {spare_g070_nand2_1 "no register write in ACCESS"
    {A access B access_write Y access_write_n}}
  {spare_g070_nor2_1 "register write with data bit 21 set"
    {A access_write_n B wdata21_n Y write21}}
  {spare_g065_aoi22_1 "bit kept: set, and no STATUS write with bit 21"
    {A1 lost_n A2 lost_n B1 status_select B2 write21 Y lost_hold}}
  {spare_g065_oai21_1 "next state, inverted: reset, or neither re-hunt nor kept"
    {A1 rehunt A2 lost_hold B core_reset_n Y lost_next_n}}
  {spare_g065_inv_1 "next state"
    {A lost_next_n Y lost_next}}
  {spare_g065_flop_1 "STATUS bit 21, alignment lost"
    {D lost_next QN lost_n}}
  {spare_g065_inv_2 "alignment lost, for the read data"
    {A lost_n Y lost}}
  {spare_g065_ao22_1 "read data bit 21 with the STATUS term"
    {A1 read21_term A2 read21_term B1 status_select B2 lost Y read21_joined}}
  {spare_g056_nand2_2 "address outside 0000 to 000F"
    {A page_zero B offset_high_zero Y first_page_n}}
  {spare_g056_inv_1 "address in 0000 to 000F"
    {A first_page_n Y first_page}}
  {spare_g070_ao22_1 "read data bit 8 with the CONFIG revision"
    {A1 read8_term A2 read8_term B1 first_page B2 offset_low_one Y read8_joined}}
}

# OR INPUTS
# Each OR gate of the read multiplexer takes the spare gate's output, and
# its old input net goes into the gate.
set eco_reconnect {
  {u_ring._3974_ B read21_joined}
  {u_ring._4019_ C read8_joined}
}

# UNCHAINED FLOP
# The used spare flop stays off the scan chains, with SI and SE tied low as
# placed, and the floorplan check counts it as the one functional flop that
# scan does not reach.
set eco_unchained {
  {spare_g065_flop_1 "added by metal on a spare flop, and stitching it in would change a chain's length and order"}
}
