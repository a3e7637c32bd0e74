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
   * - B2 bench additions (cuts run, resets)
     - 52e54df (cherry-picked as 9c846d3)
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r06_bench_additions
   * - V1 hand-off views, model check, lane report
     - b5f5eae, on the layout of S2
     - views, model check, lane report
     - not rerun (S2: +76.5)
     - not rerun
     - not rerun (S2: +1.8 ps FF)
     - n/a
     - n/a
     - 12,021
     - r07_views
   * - L12 SLVT lane gates, scan order by leaf, signals on M1
     - 398fc48
     - GDS, timing group, ECO on M1
     - +54.9
     - 0
     - +3.1 ps (shift FF)
     - 0 after detailed route
     - 0 router; 125 notch cells, 20 left after the ECO
     - not read
     - r09_lane_clocks, r10_drc_eco, r11_hold_buffers
   * - L13 signals from M2, ECO stage
     - 8b3100e
     - GDS, clock report
     - not run
     - not run
     - not run
     - 0 after detailed route
     - 0 router, 0 notch cells
     - not read
     - r09_lane_clocks, r10_drc_eco
   * - L14 lane buffers in their regions
     - working tree after 8b3100e
     - GDS, timing group, clock report
     - +39.6
     - 0
     - +4.4 ps
     - 1 gcell edge by one track
     - 0 router
     - not read
     - r09_lane_clocks
   * - L15 lane gates at their flops' centre
     - 93ad3b8
     - GDS, timing group, clock report
     - +55.2
     - 0
     - +4.0 ps (shift FF)
     - 1 gcell edge by one track
     - 0 router
     - not read
     - r09_lane_clocks, r11_hold_buffers
   * - IR-A to IR-D power grid
     - working trees after 91a0551
     - GDS, grid, power and ir
     - not run
     - not run
     - not run
     - 0 after detailed route
     - 0 router
     - not read
     - r08_ir_drop
   * - S3 whole sign-off, layout L16
     - 0746ad5 (layout from 538f730)
     - GDS, views, sign-off, own checks
     - +34.6 (func SS)
     - 0
     - +5.2 ps (shift FF)
     - 0 after detailed route
     - 0 judged markers
     - 11,863
     - r12_closing_signoff
   * - R1 release run, layout L16
     - eec1810 (layout from 538f730)
     - sign-off with --release
     - +34.6 (func SS)
     - 0
     - +5.2 ps (shift FF)
     - 0 after detailed route
     - 0 judged markers
     - 11,863
     - r12_closing_signoff
   * - R2 release 1.0.1, fresh clone, empty build folder
     - a22c532 (layout from 538f730, unchanged)
     - synthesis to GDS, views, sign-off with --release, own checks
     - +34.6 (func SS)
     - 0
     - +5.2 ps (shift FF)
     - 0 after global and detailed route
     - 0 judged markers
     - 11,863
     - r13_release_1_0_1
   * - E1 channel enable ECO, layout and ECO sign-off
     - 6ea7f23 (ECO on layout L16)
     - ECO placement and route, own checks, sign-off of gfprx_eco1 without the new tests
     - +26.5 (func SS)
     - 0
     - +5.2 ps (shift FF)
     - 0 (incremental route)
     - 0 judged markers
     - 11,897
     - r14_eco1_channel_enable
   * - E2 release 1.1, fresh clone, empty build folder
     - 0609e46 (layout from 538f730 and the ECO)
     - synthesis to GDS, ECO, views, both sign-offs with --record, own checks
     - +34.6 (1.0), +26.5 (ECO)
     - 0
     - +5.2 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,863 / 11,897
     - r14_eco1_channel_enable
   * - P1 release 1.2, the flow on the RTL with the channel enable
     - f195c1e (flow), 815a65f (sign-off)
     - synthesis to GDS, views, sign-off, own checks
     - +68.8 (func SS)
     - 0
     - -0.17 ps (shift FF, lane1_data[17])
     - 0
     - 0 judged markers
     - 11,884 (die 3 sites wider than frozen)
     - r15_release_1_2
   * - P2 ECO stage with a 3 ps hold margin, on P1's route
     - 1f47d37
     - ECO stage to GDS (34 hold buffers added)
     - not signed off
     - not judged
     - +4.5 ps (stage's own timer, FF)
     - 0
     - not judged
     - not read
     - r15_release_1_2
   * - P3 frozen outline and the ECO margin
     - 0354d33
     - floorplan to GDS, views, sign-off, own checks
     - +53.2 (func SS)
     - 0
     - +5.4 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,882
     - r15_release_1_2
   * - S4 release 1.2, fresh clone, empty build folder, --record
     - 57f1c14
     - synthesis to GDS, views, sign-off, own checks, power breakdown
     - +53.2 (func SS)
     - 0
     - +5.4 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,882
     - r15_release_1_2, r16_power_baseline
   * - R3 release 1.2, fresh clone, --release
     - a2b459a
     - synthesis to GDS, views, sign-off with --release, own checks
     - +53.2 (func SS)
     - 0
     - +5.4 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,882
     - r15_release_1_2
   * - A1 banks, register files and scheduler gated
     - 7a7a392
     - synthesis to GDS, sign-off power, slack, clocks
     - +66.2 (func SS)
     - 0
     - +4.8 ps
     - not read
     - not run
     - not read
     - r17_release_1_3
   * - A2 whole 1.3 RTL, skew bound 60 ps
     - 9a5a29d
     - synthesis to GDS, whole sign-off (rtl failed)
     - +52.4 (func SS)
     - 0
     - +6.6 ps
     - 0
     - 0 judged markers
     - 11,764
     - r17_release_1_3
   * - V1 to V4 core_clk skew bound 25, 25 without skew on purpose, 60 without, 40
     - de9f641 and copies
     - synthesis to global route
     - not read
     - 0
     - functional hold buffers 803, 803, 323, 326
     - 2 (V1), not read
     - not run
     - not read
     - r17_release_1_3
   * - S5 release 1.3, fresh clone, empty build folder, --record
     - 0959f1e
     - synthesis to GDS, views, sign-off, own checks, power breakdown, lockstep
     - +37.6 (func SS)
     - 0
     - +3.7 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,628
     - r17_release_1_3
   * - R4 release 1.3, fresh clone, --release
     - 9151b39
     - synthesis to GDS, views, sign-off (28 passed), own checks to the lockstep (failed)
     - +37.6 (func SS)
     - 0
     - +3.7 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,628
     - r17_release_1_3
   * - R6 release 1.3, fresh clone beside the lock folder, --release
     - 9f4b769
     - synthesis to GDS, views, sign-off (29 passed, lock compared), every own check
     - +37.6 (func SS)
     - 0
     - +3.7 ps (shift FF)
     - 0
     - 0 judged markers
     - 11,628
     - r17_release_1_3
   * - P1 release 1.4 spare placement trials, working build
     - uncommitted versions of 42052c5
     - global placement, floorplan check
     - not judged
     - n/a
     - not judged
     - not routed
     - not routed
     - 109 groups in the last version, utilization 55.80% at the floorplan
     - r18_release_1_4
   * - L1 and L2 sign-off logic group on the placed database with spares
     - 42052c5 (L1), e7175d8 (L2)
     - detailed placement
     - not judged
     - n/a
     - not judged
     - not routed
     - not routed
     - L1 FAIL structure (109 spare flop clocks undriven), L2 PASS
     - r18_release_1_4
   * - T1 release 1.4, working build, make signoff
     - 0284340 with later edits of own checks
     - synthesis to GDS, views, sign-off (28 passed, record failed on 1.3's figures), own checks
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r18_release_1_4
   * - S6 release 1.4, fresh clone beside the lock folder, --record
     - c7a53d7
     - synthesis to GDS, views, sign-off (28 passed, lock compared), own checks
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r18_release_1_4
   * - R7 release 1.4, fresh clone beside the lock folder, --release
     - bb1af66
     - synthesis to GDS, views, sign-off (29 passed, lock and record compared), own checks (rehunt-close failed, the listed miss)
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r18_release_1_4
   * - MR1 release 1.4.1, make model-ranges
     - 4bfe65f
     - 26 bench runs under 1.4's and the corrected model, counter ranges compared
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_1_4_1
   * - CF1 release 1.4.1, cut count faults
     - 4bfe65f
     - make cut-count-test and all 26 runs on each faulty copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_1_4_1
   * - SF2 release 1.4.1, make signoff-function
     - 4bfe65f
     - lock, design, bench, coverage, mutants with rehunt_close in the extra bench (all pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_release_1_4_1
   * - S8 release 1.4.1, fresh clone beside the lock folder, --record
     - d179f92
     - synthesis to GDS, views, sign-off (28 passed, lock compared), own checks (all pass)
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r19_release_1_4_1
   * - R9 release 1.4.1, fresh clone beside the lock folder, --release
     - 5367dd8
     - synthesis to GDS, views, sign-off (29 passed, lock and record compared), own checks (all pass)
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r19_release_1_4_1
   * - E3 to E16 release 1.5 metal-only ECO trials, working build
     - 52bc0e1 to 675107f
     - ECO stage on the 1.4.1 final database: edit, route of the table's nets on M2 and M3, splice (E16: 27 nets, 0 markers)
     - +59.9 (func SS, flow's extraction)
     - 0
     - +7.2 ps (FF)
     - 0
     - 0 router markers (E16)
     - 11,832
     - r20_release_1_5_eco
   * - E17 and E18 release 1.5 ECO timing and whole sign-off of gfprx_eco2, working build
     - 675107f
     - sign-off of gfprx_eco2 without --record (28 passed, frozen open on M1, record missing)
     - +67.2 (func SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0 judged markers
     - 11,832
     - r20_release_1_5_eco
   * - FX1, FX2 and NL1 release 1.5 frozen M1 item again, the except list, the ECO netlist
     - 7670b04, e993903
     - frozen open under the pending row, then PASS with the table's nets excepted; ECO netlist without fill
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_release_1_5_eco
   * - S10 release 1.5, fresh clone beside the lock folder, --record
     - e993903
     - synthesis to GDS, ECO, views of both levels, sign-off of gfprx (28 passed) and gfprx_eco2 (29 passed), own checks of both (all pass)
     - +67.2 (func SS, both levels)
     - 0
     - +7.0 ps (FF, both levels)
     - 0
     - 0 judged markers
     - 11,832
     - r20_release_1_5_eco
   * - R11 release 1.5, fresh clone beside the lock folder, --release
     - 50ad589
     - synthesis to GDS, ECO, views of both levels, sign-off of gfprx (29 passed) and gfprx_eco2 (30 passed), lock and record compared, own checks of both (all pass)
     - +67.2 (func SS, both levels)
     - 0
     - +7.0 ps (FF, both levels)
     - 0
     - 0 judged markers
     - 11,832
     - r20_release_1_5_eco
   * - FQ1 fold equivalence, revision 1 and 2 against release 1.5's RTL
     - 9b98794, fbfa611
     - synthesis of rtl/ at each revision, equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,692 synthesized (revision 1)
     - r21_release_2_0_step1
   * - FN1 function checks of the folded sources
     - 9b98794
     - bench, coverage, mutants (PARTIAL, 5 passed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2_0_step1
   * - G1 sign-off timing of gfprx_1200 on run S10's routed 1.4.1 layout
     - 68be11f
     - timing at 833.33 ps, both modes, SS/TT/FF (FAIL, slack)
     - -8.8 (3 endpoints, u_gfp)
     - -12.4
     - +7.0 ps (FF), +26.3 ps (SS)
     - as S10
     - not judged
     - as S10
     - r21_release_2_0_step1
   * - G1p, G1b power, IR and bench of gfprx_1200 on the same layout
     - 68be11f, fbfa611
     - power 61.53 mW, IR 0.36% / 0.48%; bench 19 of 20 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2_0_step1
   * - G2 folded sources synthesized and placed at 833.33 ps
     - 9b98794
     - detailed placement, ideal clocks
     - -6.4 (1 endpoint, deskew)
     - -6.4
     - not judged
     - not routed
     - not routed
     - 55.81% at the floorplan
     - r21_release_2_0_step1
   * - G2r run S10's placement timed at 833.33 ps
     - e0879ad (report)
     - detailed placement, ideal clocks
     - -47.3 (48 endpoints)
     - -664.0
     - not judged
     - not routed
     - not routed
     - 55.80% at the floorplan
     - r21_release_2_0_step1
   * - L16 folded sources laid out at 1.0625 GHz
     - 9b98794
     - synthesis to GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55.78% at the floorplan
     - r21_release_2_0_step1
   * - S11 folded sources, make signoff at 1.0625 GHz, fresh clone beside the lock folder
     - fbfa611
     - synthesis to GDS, views, sign-off of gfprx (FAIL: 28 passed, record failed), own checks (all pass but the hold buffer count and its test)
     - +46.0 (func SS)
     - 0
     - +6.9 ps (shift FF), +29.1 ps (SS)
     - 0
     - 0 judged markers
     - 11,846
     - r21_release_2_0_step1
   * - S12 the same with the metal-only fault tests
     - 0fd1304
     - as S11, layout byte for byte S11's; metal-eco-test passes
     - +46.0 (func SS)
     - 0
     - +6.9 ps (shift FF), +29.1 ps (SS)
     - 0
     - 0 judged markers
     - 11,846
     - r21_release_2_0_step1
   * - HC1, RD1, MT1 hold buffer comparison S10 to S11, the reset run at 833.33 ps, the metal-only scripts on S10's database
     - fbfa611, 50ecc0a
     - analysis: tree and hold paths; bench with debug prints; metal-only targets and fault tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_release_2_0_step1
   * - RL1 to RL3, RT1 to RT3, RA1 repairs against abf644e: lockstep, the repairs' runs, the lane start trial
     - 23bddfa, 0e7bf24, 76e139c, 2378c76
     - simulation: lockstep, bench runs on both RTLs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2_0_repairs
   * - P1 repaired sources placed, crossings, equivalence, early checks
     - 0e7bf24
     - global and detailed placement
     - +32.5 / +152.2 / +648.0
     - 0
     - not judged
     - not routed
     - not routed
     - 66,810 cells, 55.82% at the floorplan
     - r22_release_2_0_repairs
   * - S13, S13e, S14 repaired sources laid out, then with the ECO setup margin
     - 038c1af, 27d221a
     - final database and views; sign-off slack, clocks, electrical
     - +47.5, +60.2, +60.0 (func SS)
     - 0
     - +5.4, +6.0, +6.9 ps (func FF)
     - 0
     - not judged
     - n/a
     - r22_release_2_0_repairs
   * - FN2 function checks of the repaired sources
     - 27d221a
     - sign-off bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2_0_repairs
   * - S15 repaired sources, make signoff at 1.0625 GHz, fresh clone beside the lock folder
     - 4e79506
     - sign-off: SIGNOFF FAIL, 28 passed, record failed (excepted endpoints, wire length, a stale pending row)
     - +60.0 (func SS)
     - 0
     - +5.1 ps (shift FF), +27.2 ps (SS)
     - 0
     - 0 judged markers
     - 11,846
     - r22_release_2_0_repairs
   * - G3 the 1.2 GHz grade on S15's layout
     - 4e79506
     - sign-off timing of gfprx_1200, class report
     - -37.9 (func SS), 49 endpoints
     - -361.2
     - +27.2 ps (SS)
     - 0
     - n/a
     - n/a
     - r22_release_2_0_repairs
   * - CI16 .ci/run on a clean clone with an empty HOME
     - 4e79506
     - make ci: function checks, flow to global placement, equivalence, early checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2_0_repairs
   * - EM1 enable mutant draw with the corrected list
     - 67c4f5d
     - simulation: 241 mutants over the bench and extra bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release_2_0_repairs
