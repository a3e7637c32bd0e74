IR-A to IR-D: the block's share of the IR drop
==============================================

The project gives the block 1% of the 2% static drop per rail, and leaves
the other 1% to the parent. Each attempt below rebuilt the layout from the
floorplan with the flow of the working tree named, listed the feed points
again with ``flow/power_sources.tcl``, and ran ``signoff run --only
grid,power,ir``. The feed points are where a parent's M8 straps, 20 um apart
for each net, cross the block's M7 straps: VDD at y = 10, 30, 50 um and so
on, VSS at y = 20, 40, 60 um. They were not moved in any attempt.

Failing line
------------

Run S2 (layout 11)::

    goals  ir_drop_pct 1.42 (at most 1)
    drop/VSS 1.42 %, 9.93 mV at u_stats.u_stat_ram1.g_64.u_ram (251.07, 16.08)
    drop/VDD 1.14 %

Diagnosis
---------

Sign-off's voltage map of S2 was read by layer. On the M7 VSS strap at
x = 252.56 um, over the statistics register file in the south-east corner,
the drop was 0.8 mV at the feed point at y = 20 um, 6.1 mV halfway to the
next one at y = 40 um, and 9.0 mV at the south end of the strap, while the
straps elsewhere dropped under 0.2 mV between feeds. Almost all of the
block's worst drop lay along that M7 strap, which carried the register
file's current: sign-off charges each two-port macro its Liberty power plus
the requirements' 0.9 mW, 5.8 mW in all, on an area of 8.4 x 28 um, and
with M7 pairs 10.8 um apart one VSS strap crossed the macro.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Grid change
     - VSS / VDD drop (%)
     - Worst point
   * - S2
     - M7 pairs every 10.8 um, core M5 every 5.4 um
     - 1.42 / 1.14
     - M7 strap over stat_ram1
   * - IR-A
     - M7 pairs every 5.4 um, core M5 every 2.7 um
     - 1.079 / not read
     - stat_ram1 supply pins, 7.55 mV
   * - IR-B
     - IR-A with M7 straps 1.088 um wide
     - 1.341 / not read
     - not traced; not pursued
   * - IR-C
     - IR-A, and over the register files M5 straps 0.216 um wide and M6
       straps every 2.16 um
     - 0.927 / 0.556
     - stat_ram0 supply pins, 6.49 mV
   * - IR-D
     - IR-A, and over the register files M5 straps 0.216 um wide
     - 0.932 / 0.685
     - stat_ram1 supply pins, 6.52 mV

IR-A halved the M7 current of each strap, and the worst point moved from
the M7 strap into the register files' own pins, where the current enters
through the macro grid's M5 straps. IR-D widens those straps over the
register files only, and meets the 1% share on both rails with the
least change. IR-C adds M6 straps over the register files for 0.005 points
more on VSS and blocks their M6 tracks, so IR-D is the grid of the flow.
The fakeram macros keep their grid.

Every attempt routed with no router violation and passed sign-off's grid
check. The grid generator's log lists M4 to M5 vias that it could not
place where a strap overlaps a macro's east edge. Sign-off reads the grid as
built, so the figures above include those missing vias.

Not run
-------

Attempts IR-A to IR-D ran only grid, power and ir. The closing run S3 judges
the chosen grid together with every other check.
