gfprx integration notes
=======================

gfprx is a hard macro that maps one 100G ODUC slice to client bursts, and
the 400G framer places four copies of it, one per slice. Each copy is a 3:2
rectangle of 257.58 x 171.99 um (core 253.26 x 167.67 um) with its long edges
north and south. The outline is fixed at RTL freeze, and the LEF gives its
exact size. The block routes on M1 to M7, so the parent can cross it on M8
and above.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, SRAM macros merged in
   * - LEF
     - outline, signal pins, M7 power pins and routing obstructions
   * - Liberty
     - one per corner (SS 0.63 V 100 C, FF 0.77 V 0 C)
   * - Netlist
     - Verilog of the routed block, scan chains included
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - ``func`` and ``shift``

The Liberty views are written from an SDC without the driving cell on the
inputs, so the parent's timing applies its own drivers to the block's pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Budget outside the block
   * - Lane N (0 to 3)
     - west, lane 0 at the south and lane 3 at the north
     - laneN_data[31:0], laneN_valid, laneN_marker, laneN_clk
     - window around laneN_clk (below)
   * - Burst output
     - east, in the 60 um below the macro row
     - out_valid, out_data[127:0], out_channel[4:0], out_sop, out_eop,
       out_error, out_bytes[8:0]
     - 425 ps
   * - Burst ready
     - east
     - out_ready
     - 470 ps
   * - Clocks
     - south
     - core_clk, ring_clk
     -
   * - Reset
     - south
     - rst_n
     - 450 ps on core_clk
   * - Ring
     - south
     - ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0]
     - 1.6 ns in and out on ring_clk
   * - Scan
     - south
     - scan_en, scan_in[12:0], scan_out[12:0]
     - 2.0 ns, shift only
   * - Power
     - M7 vertical straps across the block
     - VDD, VSS
     -

The budgets apply in func. In shift every signal port has 2.0 ns outside the
block against a 5 ns clock. Each lane is a group of 35 pins with laneN_clk
in its middle, so the forwarded clock has its own data on both sides. The
north edge has no pins. The meaning of every port is given in the gfprx
interface description.

Power
-----

The block's power pins are its M7 vertical straps. The parent must run M8
straps across them at a pitch of 20 um or finer and connect at every
crossing. The block's static IR drop is judged with feed points at those
crossings, so a coarser parent grid invalidates the block's figure.

The requirement of 2% per rail covers the whole path from the parent's
supply to the cells, and the drops of the two levels add. The parent must
therefore keep its own drop, down to the M8 crossings, to its share of that
budget. The block's measured drop is in the README's table of results.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (func)
     - Source
     - Relation
   * - core_clk
     - 1.0625 GHz
     - chip PLL
     - asynchronous to every other clock
   * - lane0_clk to lane3_clk
     - 875 MHz
     - FEC decoder, forwarded with the lane's data
     - asynchronous to core_clk and ring_clk, and to each other
   * - ring_clk
     - 250 MHz
     - control ring
     - asynchronous to every other clock

The lane clocks share a source but may differ in phase by up to 2.3 ns, and
the block does not rely on their relation. Lane data may be skewed by up to
two lane cycles from lane to lane, which deskew absorbs.

Each lane is single data rate and center aligned. At the block's pins the
data, valid and marker must be valid from 250 ps before to 250 ps after each
rising edge of laneN_clk. The block's constraints time the lane inputs
against the clock pin itself, with 892.86 ps maximum and 250 ps minimum input
delay, and the lane tree and capture flops are balanced for that edge. The
parent must therefore route each lane clock with its data as one
source-synchronous group and drive the clock pin as the window assumes. Any
buffer, multiplexer or extra wire that the parent puts on laneN_clk and not
on its data (a scan clock multiplexer, for instance) moves the edge inside
the window and must be counted against it. The Liberty views carry each lane
input's setup and hold against its laneN_clk pin, so the parent can check
the window with its own drivers.

Reset
-----

rst_n is the block's only reset, active low, and timed on core_clk. The
parent must drive it from a core_clk register. It must stay low for at least
16 ring_clk cycles (64 ns) with all clocks running.

The release order is free. The core, the four lane domains and the ring
domain may leave reset in any order, and the four copies need no sequence
among themselves. A lane whose clock is stopped stays in reset until the
clock runs again. Deskew hunts while any lane is in reset and aligns again
once every lane delivers words. While a domain is in reset its inputs are
ignored, and out_valid and ring_out_valid are low. A ring packet that a copy
has claimed when rst_n falls is lost, so the ring master must time out on
it.

Register ring
-------------

The ring is 8 bits wide on ring_clk and runs from the master through the
four copies and back. The parent connects ring_out_valid and ring_out_data
of each copy to ring_in_valid and ring_in_data of the next. Every copy
claims a request that arrives with hop count 0 and forwards other requests
with the count decreased by one. Replies (done bit set) pass unchanged. No
copy needs a strap. The master addresses copy k in ring order (0 for the
first copy after the master) with hop count k. Any other node on the ring
that follows the same rule adds one to the count of every copy behind it.
Each node that forwards a packet adds two ring_clk cycles.

Scan
----

The block has 13 scan chains, each inside one clock domain, so none has a
lockup latch. Eight are on core_clk, one on each lane clock and one on
ring_clk. In shift every clock port must carry 200 MHz, scan_en must be held
high and rst_n high. scan_en is also the test enable of the clock gates, so
it must be low in functional use. scan_out carries no data then and must be
ignored. The ten reset synchronizer flops are the only flops outside the
chains.

Status
------

The block is not signed off yet. The table of targets against measured
results in the README gives the current state of every target, and views
handed over before sign-off can still change.
