Release 1.4.1: reference model corrected
=========================================

Release 1.4 passed sign-off but was not signed off, because its re-hunt run
25 frames apart failed on the locked reference model. Release 1.4.1 corrects
the model's range of packets cut (verification plan, Release 1.4.1), moves
the run into the sign-off extra bench and signs the 1.4 layout off. The
RTL, flow and layout are those of 1.4.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - MR1
     - ``make model-ranges`` on commit 4bfe65f: the 26 runs of the design's
       bench and the extra benches under 1.4's model and under the corrected
       one, each counter read printed with its range
     - under 1.4's model 25 of 26 pass and rehunt_close fails; under the
       corrected model 26 of 26 pass; of 1,460 counter reads only the 20
       packets-cut ranges of rehunt_close changed
   * - CF1
     - ``make cut-count-test`` and a sweep of all 26 runs on each of its
       two RTL copies
     - a cut without an open packet fails 21 runs, a cut counted twice
       fails 13, rehunt_close among both. A first form of the first case,
       which changed only the word's abort, passed every run
   * - SF2
     - ``make signoff-function`` on commit 4bfe65f, shared machine
     - lock, design, bench, coverage and mutants pass in 17 min 13 s;
       99.88% lines, 99.68% branches, 26 of 30 mutants (16 of 20 control)
   * - S8
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
       d179f92 beside the lock folder, empty build folder, 99 min 28 s on a
       machine shared with SF2's tail and R9
     - SIGNOFF PASS gfprx, 28 passed (lock compared, 16 figures written);
       every own check passed; layout of S6 bit for bit
   * - R9
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
       5367dd8 beside the lock folder, empty build folder, 97 min 27 s on a
       machine shared with CI
     - SIGNOFF PASS gfprx, 29 passed (lock and record compared, 18 of 18);
       every own check passed; layout of S6 bit for bit
   * - CI
     - ``.ci/run`` on a clean clone of commit 61056f5 with an empty HOME,
       sharing the machine with R9
     - passed in 25 min 15 s

Model ranges
------------

Under 1.4's model rehunt_close failed on counter 5 of 17 channels, as in
run F1 of release 1.4 (``build/model_ranges/before``)::

   ERROR: 347900000: channel 0 counter 5 reads 2, expected 1
   ERROR: 349168000: channel 1 counter 5 reads 2, expected 1
   ERROR: 350492000: channel 2 counter 5 reads 2, expected 0 to 1
   ERROR: 351760000: channel 3 counter 5 reads 2, expected 1

The corrected model raised the upper bound on the 20 channels of that run
and nowhere else. ``reports/model_ranges.txt`` of MR1::

   1460 counter reads in 24 runs, 20 ranges changed
   rehunt_close_gfprx_n_trib_20  packets cut  0 to 1  0 to 2  2 (2)
   rehunt_close_gfprx_n_trib_20  packets cut  1 to 1  1 to 2  0 (2), 1 (2), 3 (2), ... 9 (1), ... 16 (1), ... 19 (1)

Channels 9, 16 and 19, which had no client byte open at the eighth
re-hunt, read 1 and stay inside the range. The lower bounds did not move,
so a missing cut still fails.

Sign-off run S8
---------------

S8 rebuilt the design from synthesis in an empty build folder. Its final
DEF, floorplan DEF and netlist equal those of S6 byte for byte, and its GDS
differs only in the date fields of its 287 library and structure records.
Its lane report, hold buffer count, power breakdown, spare table and early
power count equal S6's byte for byte, so every layout figure of 1.4 stands
for 1.4.1, and ``runs/signoff.csv`` was written again unchanged. The end
of sign-off's output::

   PASS  coverage     4 of 4 items passed, 1000 s
   PASS  bench        20 of 20 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 2565 s
   PASS  gatesim      24 of 24 items passed, 2616 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gfprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks all passed, among them::

   FLOORPLAN PASS
   SCAN SHIFT PASS: 13 chains, 14574 shift cycles
   RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset
   HOLD BUFFERS PASS 790 buffers classed
   LOCKSTEP PASS 28 runs, 5451753 cycles compared
   241 mutants: 159 caught, 0 survived, 80 equivalent, 2 out of reach of a short run (survived), 0 did not run
   ENABLE MUTANTS PASS with 2 survivors out of reach of a short run, listed above
   CUT COUNT FAULT PASS both cases failed a run on counter 5

The lockstep against release 1.2 has 28 runs, one more than in S6, since
rehunt_close is now a run of the extra bench. The enable mutant draw runs
every mutant under rehunt_close too and gives the same counts as in S6.

Release run R9
--------------

R9 ran the release bars on commit 5367dd8, which holds the records of MR1,
CF1 and SF2 and the same sources as S8. Its final DEF, floorplan DEF,
netlist, lane report, hold buffer count, power breakdown and spare table
equal S6's and S8's byte for byte, and its GDS differs from theirs only in
the date fields. Every own check passed, with the same lines as S8::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gfprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   LOCKSTEP PASS 28 runs, 5451753 cycles compared
   ENABLE MUTANTS PASS with 2 survivors out of reach of a short run, listed above
   CUT COUNT FAULT PASS both cases failed a run on counter 5

Release 1.4.1 is signed off by S8 and R9. Its layout is that of release
1.4 (run S6), unchanged.

Not checked
-----------

* Sign-off's mutant check builds the design at N_TRIB = 8 only and runs the
  N_TRIB = 20 extra benches against it (verification plan, Release 1.4.1).
* No run has a dropped frame or a delineation loss where the DUT may lead
  the model after a relock, so the model's allowance there is not tested.
