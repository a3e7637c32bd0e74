L12 to L15: lane clock slew and insertion
=========================================

Two closure classes share one cause, so they share a record: the clock
slew at TT (class 1) and the lane insertion delay over every sink of a
lane clock (class 4). Layouts L12 to L15 were built from the frozen RTL of
f4fb7b9 with the flow of the commit named in each row. Timing figures come
from ``signoff run --only timing`` on each layout, lane figures from the
project's clock report on the same layout and its extracted SPEF.

Failing lines
-------------

Run S2 (layout 11)::

    fail slew/func/TT: 60.52 ps (at most 60), 6 of 18910 pins over
    INFO  lane2_clk/tree  insertion 134.7 ps over 585 sinks

The clock report of the hand-off views (run V1, layout 11) gives the
insertion over all 585 sinks of each lane at 122.1, 128.6, 134.7 and
131.2 ps at SS, while the 34 capture flops see 104.5 to 115.8 ps.

Diagnosis
---------

A timing session on S2's SPEF traced each lane tree. The latest sinks are
the FIFO entries behind their clock gates. For lane 2 at SS the path was
16 ps from the pin to the root buffer, 39 ps in the root buffer, 12 ps of
wire to the gates, 58 ps in the LVT ICGx5 driving 33 flops, and 6 ps to
the flops. The gate's output slew was 68 to 77 ps at SS.

Three causes were found in turn:

* The LVT gate is slow and weak for 33 flops. Swapping it in the same
  session for the SLVT ICGx5, with an SLVT root buffer, gave 106 to 117 ps;
  the ICGx8DC was slower (111 to 124 ps SLVT), because of its input load.
* The root buffers sat 15 to 17 um from the gates they drive, at the
  edges of the lane regions (for lane 3 at y = 130 um, with the gates at
  y = 145 um). A buffer that ``insert_buffer`` adds joins no region group,
  so legalization had pushed it out of the lane's fenced region.
* With the roots inside their regions (L14), the gates themselves sat at
  the north edge of their 33 flops, 15 um from their centre, and the
  longest FIFO entry of lane 1 reached 63.4 ps of slew at TT.

Fixes
-----

In the clock tree script: SLVT root buffers and lane gates (L12), the
lane's tree buffers added to its region group (L14), and each gate moved
to the centre of its flops before the tree is built (L15).

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Worst lane insertion, all sinks, SS / FF (ps)
     - Capture insertion SS (ps)
     - Clock slew TT (ps)
   * - 11 (S2)
     - 5a12ecb
     - 134.7 / 82.5
     - 104.5 to 115.8
     - 60.52, fail
   * - L13, SLVT gates and root
     - 8b3100e
     - 119.0 / 80.0
     - 97.5 to 104.3
     - not judged
   * - L14, root buffers in the regions
     - working tree between 8b3100e and 93ad3b8
     - 108.1 / 69.9
     - 90.1 to 93.0
     - 63.44, fail on 42 pins
   * - L15, gates at their flops' centre
     - 93ad3b8
     - 102.1 / 64.3
     - 86.6 to 89.5
     - 51.86, pass

On L15 every lane passes at both corners: capture skew 1.3 to 2.3 ps at
SS (limit 20), window slack at least 158.1 ps for setup and 205.7 ps for
hold at SS, and at least 204.4 and 206.6 ps at FF. core_clk skew is
37.0 ps at SS (limit 80), its insertion 254.8 ps (limit 350). SLVT cells
are 2.50% of the design.

The SLVT gate of the earlier session had left six router markers at the
north end of channel 3. Those markers were not traced again. On L12 to L15
detailed routing ended with no violation, and the global route of L15
leaves one gcell edge over by one track, at (158.5, 81.5) um in the
middle of the die, which detailed routing clears.

Not run
-------

L13 and L14 got no whole sign-off, only the timing group and the clock
report. The slew of L13 was not judged.
