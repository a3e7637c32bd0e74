Runs
====

One line per run that decided something. Timing is at SS with 5% OCV (10%
on the SRAMs, whose views are typical only) and the specified uncertainties.
Before the clock trees the clocks are ideal and hold is not judged. Area is
standard cells after the scan swap, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / lanes / ring (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1 synthesis, N_TRIB 14, 11, 8
     - 64e4b39 (RTL), N_TRIB set by hand
     - synthesis
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 73,931 / 68,339 / 63,068 cells
     - r01_first_synthesis
   * - R2 placement, N_TRIB 14
     - 64e4b39 (RTL)
     - detailed placement
     - +34.5 / +152.3 / +672.3
     - 0
     - not judged
     - not routed
     - not routed
     - 73,931 cells synthesized
     - r02_placement
   * - R3 placement, N_TRIB 8, channels 25.6 um
     - 6c1c8ec (RTL), flow before 812016a
     - detailed placement
     - -186.4 / +152.1 / +661.2
     - -6,437.7
     - not judged
     - not routed
     - not routed
     - 11,276
     - r02_placement
   * - R4 placement, N_TRIB 8, channels 15.19 um
     - 812016a
     - detailed placement, trial global route
     - +33.0 / +151.8 / +659.8
     - 0
     - not judged
     - 23 gcell edges (trial)
     - not routed
     - 11,276
     - r02_placement
   * - B1 bench and mutants
     - 6c1c8ec
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r03_bench_and_mutants
   * - X1 reset X check
     - 6c1c8ec, fixed in f4fb7b9
     - RTL and placed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r04_reset_x
   * - S1 whole sign-off, layout 8
     - working tree after 32c7d30
     - GDS, sign-off
     - +48 setup (SS)
     - 0
     - -24 ps (shift FF)
     - 0
     - 0
     - 12,021
     - r05_first_signoff
   * - S2 whole sign-off, layout 11
     - 5a12ecb (rebuilds the same final DEF)
     - GDS, sign-off
     - +76.5 (worst over all clocks, func SS)
     - 0
     - +1.8 ps (FF)
     - 0 after detailed route
     - 1 marker
     - 12,021
     - r05_first_signoff
