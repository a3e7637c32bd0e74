gfprx integration notes
=======================

gfprx is a hard macro that maps one 100G ODUC slice to client bursts, and
the 400G framer places four copies of it, one per slice. These notes are for
the team that places the copies. Figures come from sign-off run S3 on the
layout of commit 538f730 unless another run is named.

Outline and pins
----------------

The outline was fixed at RTL freeze: die 257.58 x 171.99 um (44,301 um2),
core 253.26 x 167.67 um, a 3:2 rectangle with its long edges north and
south. The block uses M1 to M7, with signals on M2 to M7, so the parent can
cross it on M8 and above. The LEF of the views is the only source of pin
positions: the table below gives sides, and a parent floorplan takes the
coordinates from the LEF.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Budget outside the block (func)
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

Each lane is a group of 35 pins with laneN_clk in its middle. The north
edge has no pins. The meaning of every port is in the gfprx interface
description.

Lane window
-----------

Each lane is single data rate and center aligned. At the block's pins the
data, valid and marker must be valid from 250 ps before to 250 ps after each
rising edge of laneN_clk. The block times its lane inputs against the clock
pin itself, and each lane's tree and capture flops are balanced for that
edge. The parent must route each lane clock with its data as one
source-synchronous group. Any buffer, multiplexer or wire that it puts on
laneN_clk and not on the data moves the edge inside the window and must be
counted against the slack below. The lane clocks share a source but may be
up to 2.3 ns apart, and the block does not rely on their relation.

.. list-table:: Lane clocks at the pins, S3 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - capture skew over the 34 capture flops
     - 1.6 to 2.3
     - 1.8 to 2.5
     - 20
   * - insertion at the capture flops
     - 86.0 to 90.1
     - 55.0 to 58.1
     - 120
   * - insertion over all 585 sinks
     - 95.9 to 103.6
     - 60.7 to 65.4
     - 120
   * - window setup slack, worst port
     - 158.8 (lane0_data[1])
     - 205.0
     - above 0
   * - window hold slack, worst port
     - 204.1 (lane1_data[3])
     - 206.3
     - above 0

The per-lane report of the views (``gfprx_lanes_slow.txt`` and
``gfprx_lanes_fast.txt``) gives these figures for each lane, with every
port's slack and the worst port named.

core_clk
--------

core_clk enters at the middle of the south edge. Its insertion delay from
the pin to the latest sink is 237.5 ps at SS and 149.6 ps at FF, with
a skew of 31.8 ps and 32.4 ps over its 16,495 sinks. The parent
balances its own core_clk tree against these figures. The port budgets of the
burst and reset pins count from the mean arrival at the block's port
registers, which lie within 13.1 ps of their mean at SS.

Timing models
-------------

The views carry a Liberty model for each mode (func, shift) at SS and FF,
each written in a session of its own from its mode's constraints without the
driving cell. A check of the project times every pin from each model and
from the routed netlist with its SPEF in the same mode and corner, and they
agree within 2% of the pin's clock period (worst difference under 1 ps).
The models leave the 5% OCV derates out of their clock-to-output arcs, while
the input checks include them, so the parent must apply its own cell and net
derates to each block instance. rst_n is not modelled exactly: its maximum
delay to the lane and ring reset synchronizers is missing from the model,
which is 30 ps optimistic there at SS.

Reset
-----

rst_n is the block's only reset, active low, and timed on core_clk. The
parent must drive it from a core_clk register and hold it low for at least
16 ring_clk cycles (64 ns) with all clocks running. Inside, the core needs
five core_clk edges to clear, each lane one edge of its own clock, and the
ring side one ring_clk edge and then two more until it sees the core's
cleared acknowledge. The core sees a lane or ring reset at once.

Release order is free. The core, the four lane domains and the ring domain
leave reset in any order, and the four copies need no sequence among
themselves. A lane whose clock is stopped stays in reset until the clock
runs again. While a domain is in reset its inputs are ignored, and
out_valid and ring_out_valid are low. A ring packet that a copy has claimed
when rst_n falls is lost, so the ring master must time out on it.

The ring domain can be reset alone, by rst_n while core_clk is held
(interface description, Alignment lost). The lanes reset with it, and the
core sees both resets when core_clk runs again: a re-hunt counted by
LANE_RESETS cuts the packets in flight, the register file keeps its
contents, and a request that a copy claims while core_clk is held is served
once core_clk runs.

Register ring
-------------

The ring is 8 bits wide on ring_clk and runs from the master through the
four copies and back. The parent connects ring_out_valid and ring_out_data
of each copy to ring_in_valid and ring_in_data of the next. Every copy claims
a request that arrives with hop count 0 and forwards other requests with the
count decreased by one. Replies pass unchanged. The master addresses copy k
in ring order (0 for the first copy after the master) with hop count k. Each
copy that forwards a packet adds two ring_clk cycles from pin to pin. On a
ring of four copies, a request and its reply together pass the three other
copies, which adds six ring_clk cycles to the claiming copy's own access,
whichever copy it is.

Scan
----

The block has 13 scan chains, each inside one clock domain, so none has a
lockup latch. In shift every clock port carries 200 MHz, scan_en is held
high and rst_n high. scan_en is also the test enable of the clock gates, so
it must be low in functional use, and scan_out carries no data then.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - core_clk
     - 2,060 each
   * - 7
     - core_clk
     - 2,059
   * - 8 to 11
     - lane0_clk to lane3_clk
     - 583 each
   * - 12
     - ring_clk
     - 89

Falling-edge flops come first in each chain, then rising-edge flops, and
every scan flop inverts (SI to QN), so a chain of odd length inverts the
data. The chains are ordered by clock leaf after the trees are built; the
first and last flop of each are listed in the build's chain file, and the
scan shift simulation of the project shifts a pattern through every chain
of the final routed netlist. The twenty reset and release synchronizer
flops, which have an asynchronous clear, are the only flops outside the
chains.

Power
-----

The block's power pins are its M7 vertical straps, a VDD and VSS pair every
5.4 um. The block's static drop is judged with feed points where a parent's
M8 straps, 20 um apart for each net, cross those straps: VDD at y = 10, 30,
50 um and so on, VSS at y = 20, 40, 60 um. The parent must run its M8 at that
pitch or finer and connect at every crossing, or the block's figure no
longer holds.

The 2% per rail of the requirements covers the whole path from the supply to
the cells, and the drops of the two levels add. The block takes 1% and leaves
1% to the parent, down to the M8 crossings. With 103.7 mW on the
workload at TT, the block's own drop is 0.69% on VDD and 0.93% on VSS
(S3).

Sign-off charges each SRAM macro its Liberty power plus the requirements'
estimate (1.8 mW per 256x128 macro, 0.9 mW per two-port macro), so a
two-port macro draws 5.8 mW in that figure.

Views
-----

``make views`` writes the hand-off set from the final database into the
build's views folder, with the checksum of every file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - gfprx.gds
     - layout with the SRAM instances; the kit ships no layout for the SRAM
       masters, so their cells are empty and the parent's stream-out
       supplies them
   * - gfprx.lef
     - outline, signal pins, M7 power pins and M1 to M7 obstructions
   * - gfprx_func_slow.lib, gfprx_func_fast.lib, gfprx_shift_slow.lib,
       gfprx_shift_fast.lib
     - timing models by mode and corner (SS 0.63 V 100 C, FF)
   * - gfprx.v
     - routed netlist with the scan chains
   * - gfprx_slow.spef, gfprx_fast.spef
     - parasitics of the routed block
   * - gfprx_func.sdc, gfprx_shift.sdc
     - each mode's constraints as the timer holds them on the built tree
   * - gfprx_lanes_slow.txt, gfprx_lanes_fast.txt
     - per-lane report
   * - gfprx_spares.csv
     - every spare cell from release 1.4: name, group, kind, master, lower
       left corner in um, orientation, placement status, dont_touch, tie
       net and, for the flop, its core_clk leaf net
   * - gfprx.sha256
     - checksums of all of the above

The views of release 1.0 come from the layout of commit 538f730, which
run S3 signed off (gfprx release notes, Release 1.0).

Release 1.1
-----------

Release 1.1 added CHANNEL_ENABLE (0021) and DISCARDS (000D), described in
the interface description, as an ECO on the routed 1.0 database. It kept
the outline, pins, pin order, power pins and the abstract LEF of 1.0 (the
LEF file byte for byte), moved no 1.0 cell, and gave a core_clk insertion
of 237.7 ps at SS and 149.7 ps at FF with a skew of 32.3 ps. Its views are
rebuilt at its release commit (gfprx release notes, Releases kept).

Release 1.2
-----------

Release 1.2 has the function and port behaviour of release 1.1, with the
channel enable in the RTL and the block laid out again by the flow. For the
parent it changes the following, and nothing else. Figures come from the
release run named in the gfprx release notes (Release 1.2).

* The outline, pins, pin order and power pins are those of 1.0 and 1.1, and
  the abstract LEF is byte for byte that of 1.1.
* Every cell was placed and routed again, so the timing models, SPEF,
  netlist and GDS are new. The project's model check passes them against
  the routed netlist.
* core_clk insertion is 235.4 ps at SS and 145.8 ps at FF, with a skew of
  27.0 and 26.4 ps, against 237.7 and 149.7 ps and 32.3 ps in 1.1. The port
  registers lie within 16.0 ps of their mean arrival at SS (14.2 ps in 1.1).
* The lane clocks keep their structure. Capture insertion is 86.6 to
  90.0 ps at SS and 54.9 to 58.2 ps at FF, and the worst window slacks are
  174.1 ps (setup) and 201.9 ps (hold) at SS, against 158.8 and 204.1 ps in
  1.1.
* The eight core_clk scan chains hold 2,065 flops each (2,060 and 2,059 in
  1.0, and 2,093 and 2,068 in chains 2 and 5 of 1.1). The lane and ring
  chains are unchanged.
* A host that never writes CHANNEL_ENABLE sees the behaviour of 1.0, as in
  1.1.

Open items
----------

* The sign-off DRC deck runs on 94 of the die's 468 windows in each run,
  so the rest of the die is sampled rather than checked.
* The SRAM masters have no layout in the kit, and their cells in the GDS are
  empty. Their timing views are typical only, so paths through them are
  estimates at SS and FF.
* Sign-off charges each two-port macro 5.8 mW (Liberty plus the
  requirements' 0.9 mW), so the IR figures rest on more current than the
  requirements' estimate.
* The mutant survivors that the verification plan lists: the cut queue's
  two-cut enable, which no run reaches, and others that cannot be seen at
  the ports.

Release 1.3
-----------

Release 1.3 has the function and port behaviour of release 1.2, with clock
gates on every SRAM clock pin and on 66 register groups. For the parent it
changes the following, and nothing else. Figures come from run S5.

* The abstract LEF is byte for byte that of 1.2: outline, pins, pin order,
  power pins and obstructions are unchanged.
* Power on the workload at TT is 57.99 mW (1.2: 103.73 mW), 26.07 mW of it
  in the macros. A parent that budgets each copy from the 1.2 figure can
  lower it.
* core_clk insertion is 270.2 ps at SS and 161.3 ps at FF, with a skew of
  46.1 ps and 33.3 ps over flops and SRAM clock pins (1.2: 235.4 and
  145.8 ps). The Liberty models of 1.3 carry the new clock-to-output and
  setup figures and must replace 1.2's.
* The lane clocks keep their structure, and the lane window slack is at
  least 183.4 ps for setup and 205.5 ps for hold, over SS and FF.
* The 13 scan chains hold one more flop, and shift passes through all of
  them on the final netlist.

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with 109 groups of spare cells
in the base layers (specification, Spare cells). Nothing changes at the
pins. For the parent it changes the following, and nothing else. Figures
come from run S6.

* The outline, pins, pin order and power pins are those of 1.3. The base
  layers differ from 1.3's, because every cell was placed again round the
  groups, so the GDS, netlist, SPEF and timing models of 1.4 replace 1.3's
  as a set.
* The routed netlist holds 1,417 spare cells (``spare_g*``). Their outputs
  are open, their inputs are tied low, and each group's flop is a sink of
  core_clk. None is on a scan chain, and the 13 chains keep 1.3's flops.
* core_clk insertion is 280.0 ps at SS and 165.5 ps at FF, with a skew of
  54.1 and 30.4 ps (1.3: 270.2 and 161.3 ps, 46.1 and 33.3 ps). The lane
  window slack is at least 183.4 ps for setup and 208.3 ps for hold.
* Power on the workload at TT is 58.28 mW (1.3: 57.99 mW), of which the
  spare flops' clock pins draw 0.15 mW.
* gfprx_spares.csv in the views lists every spare cell with its place and
  nets. A metal-only change takes its cells from that list, keeps every
  cell of 1.4 where it is and changes only metal and via layers.

Release 1.4.1
-------------

Release 1.4.1 changes nothing that the parent sees. Its RTL, netlist,
layout and hand-off views are those of 1.4 (runs S8 and R9 rebuilt them
bit for bit, the GDS but for its date fields), and only the reference model
of the verification changed. A parent that integrated 1.4 keeps its views.

Release 1.5
-----------

Release 1.5 adds STATUS bit 21 (alignment lost) and the CONFIG revision
field (bits 11:8, 1 from this release), described in the interface
description under Release 1.5, as a metal-only change of the routed 1.4.1
block: twelve spare cells of 1.4 take the new function, and only the nets
of the ECO's table are routed, on M2 and M3. For the parent it changes the
following, and nothing else. Figures come from the record run named in the
gfprx release notes (Release 1.5).

* The register map: STATUS bit 21 reads 1 after a lane re-hunt and is
  cleared by a STATUS write with bit 21 set; CONFIG bits 11:8 read 1, where
  1.4.1 reads 0. Software that masks the reserved bits of both registers
  sees 1.4.1's behaviour.
* The masks that change are V1, M2, V2 and M3. Every other mask, the base
  layers among them (every cell in its place, fill included), is that of
  1.4.1, which the layer-by-layer comparison of the two GDS files shows
  (``make eco2-layers`` at the release commit).
* The outline, pins, pin order and power pins do not change, and the
  abstract LEF is byte for byte that of 1.4.1.
* The netlist, SPEF, timing models and GDS of 1.5 replace 1.4.1's as a set.
  The core_clk tree, the lane clocks and the 13 scan chains are those of
  1.4.1: the clock and lane report of the ECO's layout equals 1.4.1's at SS
  and FF line for line (core_clk insertion 280.0 ps at SS and 165.5 ps at
  FF, skew 54.1 and 30.4 ps; lane window slack at least 183.4 ps for setup
  and 208.3 ps for hold). The new flop is a sink of core_clk that 1.4.1's
  tree already reached as a spare.
* The spare list of the 1.5 views marks the twelve spares used, with the
  function that each took. The other 1,405 stay tied and can take a later
  change.

At the release commit of 1.5, 50ad589, ``make views`` writes the 1.5
hand-off set beside 1.4.1's, in the build's ``eco2/views`` folder, with the
same files and checksums.

Release 2.0, step 1
-------------------

Release 2.0 is to be the base revision for a 400G framer that clocks its
core at 1.2 GHz, while its FEC decoder and control ring stay as they are.
One layout is to serve that framer and the 1.0625 GHz one, on the outline,
pins, macro placement and power grid of 1.4.1. Step 1 holds the sources and
measures the grade. No 2.0 layout exists at 1.2 GHz yet, and nothing is
handed off from the head. A parent keeps the views of release 1.5 until a
2.0 release is signed off. These are the changes that a parent will see,
as far as the sources fix them:

* CONFIG bits 11:8 read 2, where 1.5 reads 1. STATUS bit 21 behaves as in
  1.5 (interface description, Alignment lost). Software that tells the
  layers apart by the revision must accept 2.
* The alignment-lost flop is an ordinary scan flop, where 1.5 kept it off
  1.4.1's chains. In the baseline layout of the 2.0 sources at 1.0625 GHz
  (run S11) core chain 7 holds 2,060 flops against 2,059, the other twelve
  chains keep their lengths, and the order within each chain follows the
  new placement. The chain file of the 2.0 views will give the lengths of
  the released layout.
* The func constraints take the core_clk period from CORE_PERIOD_PS
  (941.18 ps when unset), and the budgets on core_clk scale with it, as
  below. The views' SDC is written at the period of the build. The lane
  window, the ring's 1.6 ns, the scan budgets and the minimum reset length
  do not change.
* The port budgets count from the mean arrival at the port registers, as
  before, and the registers are held within 5% of the core_clk period of
  it, 47 ps at 1.0625 GHz and 41.7 ps at 1.2 GHz.

.. list-table:: Budgets outside the block on core_clk (func)
   :header-rows: 1

   * - Pins
     - 1.0625 GHz (941.18 ps)
     - 1.2 GHz (833.33 ps)
   * - Burst output (out_*)
     - 425 ps
     - 376.30 ps
   * - Burst ready (out_ready)
     - 470 ps
     - 416.14 ps
   * - Reset (rst_n)
     - 450 ps
     - 398.43 ps

Each budget is its 1.0625 GHz value times period / 941.18 ps, so it keeps
its share of the period, and the specification (Timing budget, Core port
budgets) derives them. A parent that runs the block at 1.2 GHz must meet
the 1.2 GHz column with its own registers on the same clock.

The head no longer builds the 1.5 hand-off. It is rebuilt from the release
commit with ``git checkout 50ad589 && make signoff SIGNOFF_ARGS=--release``,
which writes it in the build's ``eco2/views`` folder as before.
