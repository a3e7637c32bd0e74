S1 and S2: first whole sign-off runs
====================================

Both runs are whole `signoff run` passes over func and shift at SS, TT and
FF on the routed block, with parasitics extracted by the sign-off command.

S1 (layout 8)
-------------

The first routed layout (clock trees, 423 hold buffers at the tree, 0
router violations) failed five checks::

    ir       drop/VSS 2.28 % (at most 2), at the two-port macros
    slack    hold/shift/FF -24 ps, lane capture flops from the ports and scan_in to SI
    slack    hold/func/FF -1.7 ps, four QN to SI hops
    clocks   slew/func/TT 99 ps (at most 60), SRAM clock pins on leaf nets
    electrical  port_buffers, 11 scan_in ports straight into logic

Causes and fixes for the next layout:

* The M5 straps over the two-port macros were too sparse for their supply
  pins. Their pitch over the macros went down to 1.08 um.
* The SRAM clock pins had been hung on leaf nets that already drove a full
  cluster, 25 fF each. Each SRAM now takes its own buffer from the leaf's
  parent net.
* The flow's SDC held scan_en low, so shift hold was never repaired. The
  flow now reads its own SDC, with the scan ports constrained and the lane
  inputs given their shift budget, while sign-off keeps the two mode SDCs.
* scan_in ports get a buffer after stitching, kept through repair.

S2 (layout 11)
--------------

The second run, recorded in runs/signoff.csv, fails three items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - clocks slew/func/TT and slew/shift/TT
     - 60.52 ps (at most 60), 6 of 18,910 clock pins
     - lane FIFO entries behind an LVT clock gate driving 33 flops
   * - drc rule/V0.M1.AUX.3
     - 1 marker at (192.21, 43.06)
     - a V0 cut narrower than its M1 in one place; not yet traced
   * - goals ir_drop_pct
     - 1.42% on VSS (1.14% on VDD)
     - the project's 1% share for the block; the 2% limit passes

Every slack passes in both modes at all three corners: setup +76.5 ps at SS
(func), hold +1.8 ps at FF, output setup +125 ps, recovery +234 ps. Clock
skew 25.9 ps, insertion 206 ps at SS, port registers within 19.8 ps of the
mean. Routing, antenna, LVS, grid, crossings, equivalence with the synthesized
netlist and the RTL, structure and gate-level simulation of all eleven runs
from four starts on both netlists pass. Power on the workload is 103.8 mW at
TT, 65.3 mW of it in the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - Setup, func SS (ps)
     - +48
     - +76.5
   * - Hold, worst (ps)
     - -24 (shift FF)
     - +1.8 (FF)
   * - IR drop VDD / VSS (%)
     - 1.84 / 2.28
     - 1.14 / 1.42
   * - Clock slew at TT (ps)
     - 99
     - 60.52
   * - DRC markers beyond a stock block's
     - 0
     - 1
   * - Hold buffers
     - 423 at the tree
     - 711 at the tree, 2,138 after global route

Not run in S2: the faults and rebuilt checks have no entries yet, and levels
and frozen do not apply to a flat block without an ECO.
