L12 to L15: hold buffers by path class
=======================================

Run S2 closed hold with 2,849 buffers, 711 inserted after the clock
trees and 2,138 after global route, in a block at 56% utilization. Each
buffer of the final netlist was traced forward to the pin it feeds and
back to the cell that drives it, and sorted by path class.

.. list-table::
   :header-rows: 1

   * - Class
     - S2 (layout 11)
     - L15
   * - scan shift, QN to SI
     - 2,614
     - 250
   * - functional, flop to flop
     - 228
     - 352
   * - shared by a functional and a scan path
     - 5
     - 0
   * - port inputs (input buffers of rst_n and lane markers)
     - 2
     - 4
   * - lane data inputs under the flow's shift bound, SRAM inputs
     - 0
     - 0
   * - total (after the tree / after global route)
     - 2,849 (711 / 2,138)
     - 606 (203 / 403)

Diagnosis
---------

The chains were stitched by location after global placement, before the
trees existed, so neighbours on a chain often hang on different clock
leaves. A report at FF in shift on S2 shows the pattern::

    g_bank[0].u_bank.rd_data[107]/CLK   111.3  (clkbuf_leaf_54)
    g_bank[0].u_bank.rd_data[104]/CLK   132.9  (clkbuf_leaf_63)
    QN to SI, 32.0 ps, then hold8403, 15.9 ps     slack +18.3 ps

Without the buffer the slack would have been +2.5 ps, under the flow's
3 ps margin. Between two flops on one leaf the skew is about 2 ps and
the same hop holds with about 17 ps to spare.

Fix
---

After the trees are built, ``flow/scan_order.tcl`` reads each chain from
its scan_in buffer to its scan_out buffer and orders its flops by clock
leaf net, falling-edge flops first as before. The leaves keep the mean
position of their flops in the old location order, so the chain still
runs across its column, and no chain ends on a synchronizer's first
stage. Buffers that served only the old scan connections drive nothing
afterwards and are removed (35 on L15). The new order is written to
``build/cts/scan_chains.txt``, which the scan shift simulation of the
final netlist reads.

What remains
------------

The 727 changes of leaf along the 13 chains are where the remaining 250
scan buffers stand: a QN to SI hop between leaves, with the capturing
leaf up to 22 ps later. An FF report on L14, one layout earlier, for ``hold6936``::

    g_history[2].bits[27]/CLK  119.2  (gate leaf of g_history[2])
    g_history[4].bits[13]/CLK  141.2  (gate leaf of g_history[4])

The 352 functional buffers sit on short paths into flops whose leaf is
20 to 30 ps later than the launching one, often one behind a clock gate
and one on a free leaf (``hold6935`` on L14: launch at 117.2 ps behind
``u_frame.g_frame[0]``'s gate, capture at 148.3 ps on a free leaf, 7.6 ps
of logic). The tree builder balances gated and free branches only
coarsely, and the remaining skew of 37 ps at SS is within the 80 ps
target, so these stay as buffers.

The closing layout L16 (run S3), with the new power grid, holds 695
(229 after the tree, 466 after global route): 197 on QN to SI hops, 495
functional, 2 shared by both and 1 on a port input. The functional class
moves with each tree.

Not run
-------

The functional class was not attacked: it needs the tree's balance
between gated and free branches, which the tree builder does not offer
as a setting. Its count rose from 228 to 352 as the tree moved.
