V1: hand-off views, timing model check and lane report
=======================================================

V1 builds the hand-off views of the layout of sign-off run S2 (flow of
commit 5a12ecb, final DEF sha256 6e32b639e707). The views, the model
check and the lane report come from commit b5f5eae. The layout was not
rebuilt, and sign-off was not run again.

Views
-----

``make views`` writes the following into ``build/views``. The checksums of
every file stand in ``gfprx.sha256``, which ``sha256sum -c`` reads in that
folder.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - gfprx.gds
     - final layout from the flow's merge, with the 12 SRAM instances
   * - gfprx.lef
     - abstract with the M7 VDD and VSS straps as pins and M1 to M7
       obstructions
   * - gfprx.v
     - routed netlist, scan chains included
   * - gfprx_func_slow.lib, gfprx_func_fast.lib
     - func models at SS and FF
   * - gfprx_shift_slow.lib, gfprx_shift_fast.lib
     - shift models at SS and FF
   * - gfprx_slow.spef, gfprx_fast.spef
     - parasitics extracted from the routed database, one file a corner
   * - gfprx_func.sdc, gfprx_shift.sdc
     - each mode's constraints as the timer holds them on the built tree
   * - gfprx_lanes_slow.txt, gfprx_lanes_fast.txt
     - lane report at SS and FF

Each model is written in a session of its own mode and corner, from the
mode's constraints without ``set_driving_cell``. The kit ships no layout
for the SRAM masters, so their three cells in the GDS are empty and the
parent's stream-out must supply them.

Timing model check
------------------

The check times each model under a wrapper with the block's ports and
the routed netlist with its SPEF, in the same mode and corner, and
compares the worst setup and hold slack at every port. Both sides take
the mode's constraints with the port delays counted from the clock
ports, since the model has no register for a reference pin. It runs in
about 11 s for the four cases.

.. list-table::
   :header-rows: 1

   * - Mode / corner
     - Judged ports
     - Worst setup delta (ps)
     - Worst hold delta (ps)
     - Limit (ps)
   * - func / SS
     - 292
     - -0.72 at out_data[86]
     - -0.57 at out_data[66]
     - 18.82 (core), 22.86 (lanes), 80 (ring)
   * - func / FF
     - 292
     - -0.43 at out_data[52]
     - -0.27 at out_data[100]
     - as above
   * - shift / SS
     - 26
     - -0.68 at scan_out[0]
     - -0.40 at scan_out[0]
     - 100
   * - shift / FF
     - 26
     - -0.39 at scan_out[5]
     - -0.20 at scan_out[0]
     - 100

The lane inputs and out_ready agree within 0.01 ps at both corners, and
the outputs within 0.72 ps.

We found that the router's model leaves the 5% OCV derates out of the
clock to output arcs, while its input setup and hold checks include
them. With the mode's derates applied to the model instance as well, as
above, the two sides agree. Without them, clock to output at
out_data[0] read 513.4 ps against 539.0 ps flat at SS, 25.5 ps apart,
which is past the 18.8 ps limit. The parent must therefore apply its own
cell and net derates to the block's arcs too.

rst_n is shown, not judged. Its recovery to the lane and ring reset
synchronizers is bounded by a ``set_max_delay -ignore_clock_latency``,
which the model does not carry. At SS the model reads +29.8 ps more
slack than the netlist (492.9 against 463.1 ps).

We also tried OpenROAD's own ``write_timing_model`` once on the same
layout. It writes late delays only, so the hold slack at out_data[0] read
498 ps against 321 ps flat, and the router's models were kept.

``make timing-model-check-test`` checks the fast functional model first,
which passes, and then the slow functional model against the fast
netlist::

    MODEL CHECK PASS func/fast
    failing pin checks: 368
      FAIL  out_data[0] setup on core_clk: netlist 178.43, model -50.92, delta -229.35 ps, limit 18.82
      FAIL  out_data[0] hold on core_clk: netlist 186.64, model 321.18, delta +134.54 ps, limit 18.82
      FAIL  lane0_data[10] setup on lane0_clk: netlist 222.58, model 199.28, delta -23.30 ps, limit 22.86
    MODEL CHECK FAIL func/fast 368
    the model check caught the model of the wrong corner

A shift model checked in func was tried as a second fault and passed.
With scan_en held high only the port constraints differ, not the arcs,
so that input is no fault for these pins.

Lane report
-----------

The clock report now judges the insertion over every sink of each lane
clock (585 sinks, FIFO entries behind the clock gates included) against
the 120 ps target, beside the insertion at the 34 capture flops. Window
slack is taken at each port and the worst port is named.

.. list-table::
   :header-rows: 1

   * - Lane
     - Capture skew SS / FF
     - Capture insertion SS / FF
     - Lane clock insertion SS / FF
     - Window setup SS / FF
     - Window hold SS / FF
   * - 0
     - 5.5 / 6.1
     - 104.5 / 65.8
     - **122.1** / 73.5
     - 197.9 / 220.3
     - 193.2 / 201.0
   * - 1
     - 4.8 / 5.3
     - 104.9 / 65.9
     - **128.6** / 77.6
     - 190.3 / 218.1
     - 178.6 / 194.6
   * - 2
     - 7.1 / 7.1
     - 115.8 / 75.3
     - **134.7** / 82.5
     - 202.9 / 227.8
     - 172.1 / 188.2
   * - 3
     - 8.5 / 8.8
     - 110.6 / 71.6
     - **131.2** / 79.5
     - 191.0 / 221.0
     - 174.1 / 191.4

All figures are in ps. The limits are 20 ps of skew, 120 ps of insertion
and positive slack. The four lane clocks miss the insertion target at SS
only, each at a FIFO entry flop behind a clock gate::

    FAIL  lane0_clk/tree_insertion  122.1 ps at u_lane0.g_entry[9].word[31]$_DFF_P_/CLK over 585 sinks, skew 23.8 ps, limit 120
    FAIL  lane1_clk/tree_insertion  128.6 ps at u_lane1.g_entry[6].word[10]$_DFF_P_/CLK over 585 sinks, skew 29.6 ps, limit 120
    FAIL  lane2_clk/tree_insertion  134.7 ps at u_lane2.g_entry[3].word[31]$_DFF_P_/CLK over 585 sinks, skew 26.0 ps, limit 120
    FAIL  lane3_clk/tree_insertion  131.2 ps at u_lane3.g_entry[11].word[15]$_DFF_P_/CLK over 585 sinks, skew 29.1 ps, limit 120
    CLOCK REPORT FAIL 4

The report is still written into the views, and ``make clock-report``
fails on these misses. The layout fix is separate work.

``make clock-report-test`` refuses the placed layout without trees and
then puts delay cells into the clock-tree layout, one fault a lane::

    lane2_clk.capture_skew_ps 5.8 ps before, 87.3 ps after
    lane1_clk.tree_insertion_ps 145.0 ps before, 333.3 ps after
    FAIL  lane1_clk/tree_insertion  333.3 ps at u_lane1.g_entry[0].word[0]$_DFF_P_/CLK over 585 sinks, skew 222.6 ps, limit 120
    FAIL  lane2_clk/capture_skew  87.3 ps, 125.1 at u_lane2.capture_data[24]$_DFF_P_/CLK to 212.4 at u_lane2.capture_valid$_DFF_P_/CLK, limit 20
    FAIL  lane3_clk/window_setup  -202.4 ps at lane3_data[5], must exceed 0
    clock_report caught the delay cells in lanes 1, 2 and 3 and left lane 0 alone

That test reads placement-estimated parasitics, so lane 1's insertion
already fails before the fault (145.0 ps). The test therefore asks for
growth of more than 30 ps and for the delayed flop to be named.

Not run
-------

* Sign-off, since the layout is unchanged from S2.
* The model check judges the scan ports only in shift, and the lane,
  output and ring ports only in func. Ports outside these lists are
  compared and shown when they differ by more than the limit.
* The GDS is not compared with the layout beyond its cell list. The SRAM
  cells are empty, as noted above.
