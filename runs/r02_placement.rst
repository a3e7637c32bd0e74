R2 to R4: placement
===================

The first placement (R2, N_TRIB = 14) met timing at SS with 34.5 ps to spare
on core_clk. With N_TRIB = 8 the outline shrank, and the floorplan script
spread the spare row width evenly over the four buffer channels, which came
out 25.6 um wide. The floorplan check failed on them::

    FAIL macros/channel/0 width 25.62 um, expected 15 to 20

and R3 lost 186 ps on core_clk, with the half-cycle write path into the
buffer banks among the worst (register in the assembler to the falling-edge
write-data register, across a wide channel).

The channels were set back to 15.19 um, so that the rows between the 0.54 um
halos are 14.1 um and keep their taps, and the 31 um left over goes between
the two middle pairs. The same run stitched chain 8 onto a synchronizer's
first stage; the stitch now skips synchronizer flops as chain ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - core_clk WNS (ps)
     - -186.4
     - +33.0
   * - core_clk TNS (ps)
     - -6,437.7
     - 0
   * - Lane clocks WNS (ps)
     - +152.1
     - +151.8
   * - Channel width (um)
     - 25.62
     - 15.19
   * - Floorplan check
     - 4 failures
     - pass

R4's worst core path is the slot demultiplexer's GMP accumulator (18 cells,
a chain of full adders). Core 253.26 x 167.67 um, 67,182 cells after
placement plus 6,687 taps and end caps, utilization 56.7%, SLVT 3.5% of
cells.

A trial global route of R4 on M1 to M7 left 23 gcell edges over capacity by
one or two tracks, at the north ends of the channels near x = 190 and
223 um (the rd_out side, crowded with scheduler nets) and near (81, 18) um
in the delineator. Static IR drop at TT with 20% activity and the specified
macro power was 1.26% on VDD and 1.64% on VSS with feed points on a 20 um
parent strap pitch, above the block's 1% share. Neither is fixed yet.
