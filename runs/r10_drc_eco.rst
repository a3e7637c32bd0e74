L12 and L13: the V0.M1.AUX.3 marker and the ECO stage
=====================================================

Failing line
------------

Run S2 (layout 11), in 94 of the die's 468 windows::

    rule/V0.M1.AUX.3  1 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (192.21, 43.06)

Diagnosis
---------

The marker box is one V0 cut, 192.201 to 192.219 by 43.055 to 43.073 um.
It lies in the A2 pin of ``u_scheduler._11312_`` (OAI21x1, mirrored),
whose M1 shape has a horizontal bar over the cut. The net
``u_scheduler._05717_`` was routed on M1 through the bar with its wire
centred at x = 192.213, a few nm off the pin's own shapes. The router
closed the 7 nm notches between its wire and the pin with two patches
(``RECT ( -16 26 -9 47 )`` and ``( -16 -11 -9 8 )``), just above and below
the bar, so M1 around the cut came out 25 nm wide. The router's own
check does not know the rule, so its report stayed empty.

The final DEF of S2 held 120 M1 patches narrower than 9 nm, all at cell
pins, and 505 patches of 9 nm that close line ends and were never seen
in a marker.

Fixes
-----

A new make stage, ``eco``, runs on the routed database before the final
step (``flow/eco.tcl``). It finds its targets by query and changes nothing
when none are found:

* endpoints with negative setup or hold slack on extracted wires at the
  slow and fast corners, repaired by ``repair_timing``;
* nets named by the router's DRC report;
* cells whose pins carry an M1 patch narrower than half the wire width.
  Each unclocked one is mirrored in place, which moves its pins against
  the M1 tracks, and its nets are routed again, up to three rounds.

On L12 (signals on M1) the stage found 125 such cells, mirrored them all
and routed 473 nets again with no router violation; 20 cells kept a patch
after the first round, and a second round had no unmirrored target left.

The cause is the M1 signal wire itself, so the router setting was changed
at it: signals route on M2 to M7 (MIN_ROUTING_LAYER, the kit's own
default), and M1 keeps the cells' pins and the rails. On L13 and later
layouts the query finds no patch at all, and the ECO stage reports::

    router markers: 0 nets
    notch patches: 0 cells
    eco: nothing to change

.. list-table::
   :header-rows: 1

   * - Layout
     - M1 patches under 9 nm at pins
     - Router violations
     - Setup at the flow's final report (ps)
   * - 11 (S2), signals on M1
     - 120
     - 0
     - 70.4
   * - L12, signals on M1, after the ECO
     - 20
     - 0
     - 37.8
   * - L13, signals from M2
     - 0
     - 0
     - 61.0

Not run
-------

The DRC deck was not run on L12 or L13; the whole sign-off of the closing
layout judges the rule (run record of S3). The floorplan check's routing
target now accepts signals from M1 or M2 up to M7.
