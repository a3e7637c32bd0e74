R2: release 1.0.1 from a fresh clone
====================================

``make signoff`` stopped at global route when it was run from a fresh
clone with an empty build folder. The stage copied the router's congestion
report, which the router writes only when overflow remains after its last
iteration, and this layout has none. In a kept build folder the stage had
copied a report left by an earlier layout, so it passed there on a stale
file.

Cause and fix
-------------

* Every stage now clears its own files, and those of each later stage, in
  the stock flow's results, reports and logs folders before it runs, so no
  stage can read what an earlier run left. The ECO stage also clears its
  own report files.
* Global route keeps its congestion figures (resource, demand and overflow
  by layer) in ``build/grt/congestion.txt``, taken from the table that the
  router prints in the stage log on every run. A log without the table
  fails the stage; this was seen on a log of detailed routing.
* The other copies of stock-flow files were read for the same fault. The
  outline and scan chain lists are written by the project's own hooks on
  every run. The router's DRC report is written on every detailed route
  (0 bytes on this layout), and the final step's database, DEF, netlist and
  SDC and the merged GDS are written on every run.

The run
-------

R2 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
a22c532, with a build folder that did not exist before. It started at
19:09:43 UTC and ended at 19:56:32 (46 min 49 s of wall time, 9.7 GB
peak): synthesis to GDS in 3 min, views in 3 min, sign-off in 37 min and
the project's own checks in 4 min.

Sign-off output::

    SIGNOFF PASS gfprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed

The project's own checks::

    MODEL CHECK PASS      func and shift at SS and FF
    CLOCK REPORT PASS     at SS and FF
    SCAN SHIFT PASS: 13 chains, 14532 shift cycles
    RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset

Each fault test of those checks failed on its fault as it should (a model
of the wrong corner, a layout without trees, delay cells in three lanes).

Global route ended with no overflow on any layer::

    Total          5275620       1116082           21.16%             0 /  0 /  0

Against S3
----------

The layout is L16 again. The final DEF and routed netlist are bit for bit
those of S3's layout, and the GDS differs only in the dates of its library
and cell headers (equal checksums with those dates cleared). Every figure
of the run's report equals the one that S3 recorded in
``runs/signoff.csv``: setup +34.6 ps, hold +5.2 ps, 84,293 bench cycles,
100% throughput, 63,047 synthesized cells, 103.7 mW, 635,167 um of wire.

Not run or not judged
---------------------

* The lock check had no locked copy to compare in a clone outside the
  project's workspace, so it was not applicable there. It passed in S3.
* The DRC deck ran on 94 of the die's 468 windows.
* faults and rebuilt have no entries.
