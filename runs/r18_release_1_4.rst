Release 1.4: spare cells for metal-only changes
===============================================

Release 1.3 had no spare cells, so a fix after its masks would need every
mask again. Release 1.4 lays the 1.3 netlist out again with 109 groups of
13 spare cells fixed in the base layers before global placement (gfprx
specification, Spare cells). The RTL, synthesized netlist, outline, pins,
macro placement, power grid, constraints and clock plan are those of 1.3.
Figures come from run T1. Run S6 rebuilt its layout bit for bit, and S6's
lane report, hold buffer count and power breakdown are identical to T1's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - P1
     - floorplan, global placement and the floorplan check in the working
       build, once for each version of the spare script
     - see Placement trials below; last version 109 groups, FLOORPLAN PASS,
       farthest cell 14.37 um from a spare of some kind
   * - L1
     - ``signoff run --only logic`` on the first placed database with
       spares (``-D layout=...``), 4 min
     - FAIL structure: 109 undriven pins, every spare flop's CLK. Fixed in
       e7175d8
   * - L2
     - the same on the placed database after the fix
     - size, structure, equiv, crossings and rtl pass; no [[allow]] entry
       was needed for the spares' open outputs and tied inputs
   * - T1
     - ``make signoff`` in the working build at 0284340 with the spare
       table's and the final floorplan check's later edits, 71 min 55 s,
       sharing the machine
     - SIGNOFF FAIL gfprx, 28 passed, failed record only (setup slack
       +67.2 ps against 1.3's +37.6 ps recorded, outside 2%); every own
       check that ran passed. enable-mutants, rehunt-close and the spare
       table were not yet in its list and were run apart
   * - S6
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of c7a53d7
       beside the lock folder, empty build folder, 101 min 19 s (sharing
       the machine with R7 for its last 35 min)
     - SIGNOFF PASS gfprx, 28 passed (lock compared; frozen, antenna,
       rebuilt, levels, faults and record not applicable); layout bit for
       bit that of T1 (DEF, floorplan DEF and routed netlist identical);
       every own check passed but rehunt-close, the listed miss, so make
       signoff failed
   * - R7
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of bb1af66
       beside the lock folder, empty build folder, 92 min 41 s, sharing
       the machine with CI
     - SIGNOFF PASS gfprx, 29 passed at the release bars (lock compared,
       record 18 of 18 figures within 2% of S6's); layout bit for bit that
       of S6; every own check passed but rehunt-close, so make signoff
       failed
   * - CI
     - ``.ci/run`` on a clean clone of ed9124a, empty HOME, 22 min 53 s
     - passed: placed netlist with spares equivalent to the RTL, floorplan
       check and its fault tests, scan shift through 13 chains, reset X

Placement trials
----------------

P1 judged each idea on the globally placed database, with the floorplan
check's distance per region. What each version found and what the next one
changed:

* Groups placed before the taps made the tap step leave every row that held
  a spare uncut (ODB-0386) and drop 16 taps (1,537 against 1,553). The
  script now inserts the taps once, which cuts the rows, notes their places,
  removes them and keeps the groups clear of them. The tap step then gives
  the taps of 1.3, 5,134 endcaps and 1,553 taps.
* A 20 um grid from the core's corner, groups without flops in the lane
  regions and one full group at each strip's east edge left the core at
  27.6 um (a cell between two lane regions), the gap between the middle
  bank pairs at 18.0 um and the strips at up to 18.1 um.
* With the grid centred in its cells and the gap given two columns, an
  east-edge column of full groups still left the lane write pointer
  synchronizers, which the placer puts near the pins, 17.2 to 20.0 um from
  a spare flop (DR-S4). The strip now has two staggered columns of full
  groups on core_clk.
* Grid points in a bank halo or channel were dropped, which left the band
  under the bank row 19.3 um and then 19.0 um from a group. Such a point
  now moves to free rows of its own grid cell.
* The last version placed 109 groups (1,417 cells) and passed, with the
  farthest cell 14.37 um from a spare (a two-port channel, to the flop).

L1 then found every spare flop unclocked: the insertion loop skipped pins
whose signal type is not SIGNAL, and a clock pin's is CLOCK. The floorplan
check had the same filter and passed the database. Both were fixed, and the
check's clock item failed on that database as it must. No group was left
out to pass a check.

Spare cells
-----------

From ``make spare-table`` on T1 (area from the cells' LEF, power from
sign-off's power at TT on the workload):

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Cells
     - Area (um2)
     - Leakage (uW)
     - Clock pins (uW)
   * - core
     - 55
     - 715
     - 81.79
     - 0.641
     - 73.46
   * - bank channels 1 to 5 (gap between the middle pairs is 3)
     - 5, 5, 10, 5, 5
     - 390
     - 44.63
     - 0.348
     - 40.00
   * - lane strips 0 to 3
     - 4, 5, 5, 4
     - 234
     - 26.78
     - 0.210
     - 23.99
   * - two-port channels 1 to 3
     - 2, 2, 2
     - 78
     - 8.91
     - 0.069
     - 7.99
   * - total
     - 109
     - 1,417
     - 162.10
     - 1.270
     - 145.43

Each kind has 109 cells (inv, nand2 and nor2 218), and every group holds
all of them. The spare flops' clock pins draw 1.33 uW each, 145 uW in all,
and leakage of all spares is 1.27 uW. Utilization at the floorplan is
55.80% (1.3: 55.46%).

Distance from every standard cell to the nearest spare of each kind, from
the floorplan check on T1's final database (``make floorplan-check-final``):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Farthest (um)
   * - core
     - 43,250
     - 13.73
   * - bank channels 1 to 5
     - 1,747 to 6,195
     - 11.32 to 11.46
   * - lane strips 0 to 3
     - 1,229 to 1,280
     - 11.11 to 14.35
   * - two-port channels 1 to 3
     - 587 to 1,138
     - 13.62 to 14.25

The spare list of the views finds all 1,417 cells FIRM and dont_touch,
and the floorplan check finds each where the floorplan put it, with its
master. The tree step logged no refusal, and the stitch left out 109 spare
flops.

Before and after
----------------

1.3 is run S5 and 1.4 is run T1, both with the flow settings of 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (S5)
     - 1.4 (T1)
   * - Setup, func SS / TT / FF
     - +37.6 / +157.8 / +213.8 ps
     - +67.2 / +170.8 / +215.3 ps
   * - Setup, shift SS / TT / FF
     - +255.6 / +325.7 / +364.3 ps
     - +239.6 / +313.4 / +355.2 ps
   * - Hold, func SS / TT / FF
     - +21.8 / +13.5 / +5.6 ps
     - +26.3 / +14.6 / +7.0 ps
   * - Hold, shift SS / TT / FF
     - +21.8 / +12.9 / +3.7 ps
     - +26.3 / +14.6 / +7.0 ps
   * - Hold buffers, functional / scan / shared / port
     - 326 / 319 / 0 / 1 (646)
     - 408 / 377 / 5 / 0 (790)
   * - core_clk skew / insertion, SS
     - 46.1 / 270.2 ps
     - 54.1 / 280.0 ps
   * - core_clk skew / insertion, FF
     - 33.3 / 161.3 ps
     - 30.4 / 165.5 ps
   * - core_clk sinks / tree buffers
     - 16,537 / 530
     - 16,646 / 576
   * - Lane capture skew, SS
     - 1.8 to 2.5 ps
     - 2.0 to 3.5 ps
   * - Lane capture insertion / tree insertion, SS
     - 87.6 to 89.4 / 101.8 to 103.0 ps
     - 88.4 to 91.0 / 100.1 to 102.3 ps
   * - Lane window setup / hold, SS
     - at least 183.4 / 206.2 ps
     - at least 183.4 / 208.8 ps
   * - Clock slew at TT
     - 55.1 ps
     - 49.7 ps
   * - Cells placed (spares among them)
     - 66,064
     - 67,789 (1,417)
   * - Cell area
     - 11,628 um2
     - 11,832 um2 (162 of it spares)
   * - Utilization at the floorplan / routed
     - 55.46% / 56.73%
     - 55.80% / 57.21%
   * - Wire length / vias
     - 626,342 um / 769,715
     - 627,158 um / 775,084
   * - Power, block / standard cells / macros
     - 57.99 / 31.92 / 26.07 mW
     - 58.28 / 32.21 / 26.07 mW
   * - Clock / sequential / combinational power
     - 6.69 / 18.39 / 6.84 mW
     - 7.09 / 18.44 / 6.67 mW
   * - Leakage
     - 1.637 mW
     - 1.638 mW
   * - SLVT share
     - 2.77%
     - 2.45%
   * - IR drop VDD / VSS
     - 0.32% / 0.44%
     - 0.32% / 0.44%

Power by kind at TT on the workload, from ``make power-breakdown`` (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.3 (S5)
     - 1.4 (T1)
   * - SRAM macros (8 + 2 + 2)
     - 26.07
     - 26.07
   * - core_clk tree buffers and inverters
     - 6.06 (530 cells)
     - 6.44 (576 cells)
   * - core_clk clock gates
     - 0.23
     - 0.25
   * - lane and ring clock networks
     - 0.40
     - 0.40
   * - register clock pins, gated / free
     - 0.67 / 12.06
     - 0.67 / 12.00
   * - register data and leakage, gated / free
     - 1.37 / 4.30
     - 1.38 / 4.26
   * - spare flops, clock pins
     - none
     - 0.145 (109 flops)
   * - spare gates and tie cells
     - none
     - 0.001 (1,308 cells)
   * - synthesized logic / added by the flow
     - 5.39 / 1.35
     - 5.27 / 1.29
   * - hold buffers
     - 0.095 (646)
     - 0.114 (790)
   * - leakage, LVT / RVT / SLVT / macros (uW)
     - 59.79 / 3.77 / 27.01 / 1,546.8
     - 61.67 / 3.80 / 25.37 / 1,546.8
   * - total
     - 57.99
     - 58.28

The extra 109 sinks moved the core_clk tree: insertion grew by 10 ps at SS
and the skew by 8 ps, inside the bounds of 80 and 350 ps. Hold repair
inserted 144 more buffers than in 1.3, 82 of them functional, and still 78 under the limit of 486. The worst setup path
stays an assembler write register into a bank's falling-edge address
register (wr0[136] to bank 1 in 1.3, wr1[139] to bank 4 in 1.4), now with
30 ps more. The worst hold is a ring input at FF in both. The block's
power rose by 0.29 mW, 0.15 mW of it at the spare flops' clock pins and
the rest in the larger tree, and stays under both goals (72.6 and
34.6 mW).

Functional hold buffers, S5 to S6
---------------------------------

The functional hold buffers rose from 326 in S5 to 408 in S6 on the same
netlist. We traced every functional buffer of both final netlists forward
to the flop pin it feeds and back to its driver, noted which repair
inserted it, and timed the worst FF hold path to each such pin in both
final layouts, with the flow's written constraints and the extracted
parasitics of the views. ``scripts/hold_compare.py`` produced both tables,
the example path, the tree counts and the flop movement below from the two
build folders. The ECO figures come from each run's ECO report and the
path depths from the tree step's log::

    python3 scripts/hold_compare.py S5_BUILD S6_BUILD --names S5 S6 --work build/hold_compare

.. list-table:: Functional hold buffers by unit
   :header-rows: 1

   * - Unit
     - S5
     - S6
     - Change
   * - u_scheduler
     - 5
     - 34
     - +29
   * - u_gfp.u_bytemap
     - 48
     - 73
     - +25
   * - u_gfp.u_frame
     - 0
     - 18
     - +18
   * - u_slot
     - 7
     - 23
     - +16
   * - u_gfp.u_sync
     - 11
     - 26
     - +15
   * - u_gfp.u_descramble
     - 6
     - 19
     - +13
   * - u_assembler
     - 8
     - 16
     - +8
   * - u_stats and u_gfp.u_compact
     - 1
     - 7
     - +6
   * - u_gfp's own flops, u_gfp.u_header and the reset flop
     - 15
     - 8
     - -7
   * - u_gfp.u_chain
     - 39
     - 26
     - -13
   * - u_framer
     - 41
     - 11
     - -30
   * - lane capture and ring input paths
     - 145
     - 147
     - +2
   * - total (after the tree / after global route / ECO)
     - 326 (131 / 195 / 0)
     - 408 (156 / 242 / 10)
     - +82

The lane and ring input paths, which the flow's port bounds set, hardly
moved. The core_clk paths changed places rather than grew evenly: 198
endpoints gained buffers, 140 lost some and 14 kept their count. The 10
buffers of the ECO step came with a repair that S5 did not need. After
routing S6 held 2.8 ps at FF, under the 3 ps margin, where S5 held 4.2 ps::

    S5  before  fast  setup    213.5 ps  hold      4.2 ps
    S6  before  fast  setup    214.7 ps  hold      2.8 ps
    S6  after   fast  setup    214.7 ps  hold      6.9 ps

.. list-table:: Worst FF hold path to the core_clk endpoints whose buffers changed (medians, ps)
   :header-rows: 1

   * - Figure
     - gained, S5
     - gained, S6
     - gained, change
     - lost, S5
     - lost, S6
   * - launch clock arrival
     - 121.5
     - 122.2
     - +1.2
     - 122.1
     - 124.0
   * - capture clock arrival
     - 142.4
     - 147.7
     - +5.4
     - 147.0
     - 145.2
   * - capture less launch
     - 21.2
     - 26.0
     - +4.8
     - 25.2
     - 20.9
   * - common path credit
     - 16.1
     - 8.5
     - -8.6
     - 3.8
     - 16.5
   * - data path without hold buffers
     - 43.6
     - 42.7
     - -0.8
     - 43.2
     - 44.0
   * - slack without hold buffers
     - 24.7
     - 11.0
     - -13.3
     - 13.9
     - 26.0
   * - clock cells on the capture side after the paths part
     - 1
     - 3
     - +2
     - 4
     - 1
   * - launch and capture flop on one leaf (endpoints)
     - 61 of 198
     - 0
     -
     - 0 of 140
     - 44
   * - a spare flop on the capture leaf (endpoints)
     - 0
     - 65
     -
     - 0
     - 55

Clock arrivals are the timer's early launch and late capture with the 5%
OCV derates, and the credit is its clock reconvergence pessimism removal.
The change column is the median of each endpoint's own change. 191 of the
198 endpoints that gained buffers have the same startpoint in both runs.

The cause is the core_clk tree, not the data paths. For the endpoints
that gained buffers, the logic between the flops is as fast as in S5
(median change -0.8 ps), but the launching and capturing flops now part
near the root of the tree. The common part of their clock paths shrank,
so the credit for it fell by 8.6 ps, and the capture clock came 4.8 ps
later against the launch. Their slack without buffers fell by 13.3 ps.
The endpoints that lost buffers show the same change the other way round,
and the net of the two is the rise of 82. One path of u_scheduler at FF::

    u_scheduler.append[9] to u_scheduler.desc_wdata[9]
         launch  capture  credit  data  bare slack  buffers
    S5   113.2   134.6    7.6     44.0  16.8        0
    S6   117.5   152.3    5.0     48.5   5.0        2

    S5 launch   clkbuf_0_core_clk clkbuf_2_2__f_core_clk clkbuf_leaf_12_core_clk ...
    S5 capture  clkbuf_0_core_clk clkbuf_2_2__f_core_clk clkbuf_leaf_11_core_clk u_write_gate ...
    S6 launch   clkbuf_0_core_clk clkbuf_1_0_0_core_clk clkbuf_2_2__f_core_clk ...
    S6 capture  clkbuf_0_core_clk clkbuf_1_0_0_core_clk clkbuf_2_0__f_core_clk ... u_write_gate ...

The S6 tree has 576 buffers against 530 and one more level: free flops sit six buffers below the pin in S6
and five in S5 (the tree builder reported path depths of 6 to 7 against
5 to 6). The 109 spare flops sit on 82 free leaves shared with 3,182 other
sinks, with no leaf of their own. A spare flop is on the capture leaf of
one in three endpoints in both groups, those that gained buffers and
those that lost them, so the buffers did not go to the leaves that the
spares joined. They went to the pairs of flops that the new tree divided.

What could not be settled:

* Whether the 109 new sinks or the moved placement changed the tree. The
  1,417 spare cells were fixed before global placement, and the flops moved by
  a median of 5.2 um between S5 and S6 (90% within 19.1 um). The tree
  builder groups sinks by place, so both act on it together. A 1.4 layout
  with the spare flops' clock pins left open through the tree step would
  separate them, and it was not run.
* The figures are taken from the final layouts with extracted wires. The
  repairs judged on estimated wires with their own pessimism, so a
  buffered path shows more bare slack here (median 11.0 ps in S6) than
  the repair saw against its 3 ps margin. The slow corner, where hold has
  over 20 ps in both runs, was not examined.
* The scan class (319 to 377) and the 5 shared buffers of S6 were not
  traced in this way.

Not checked
-----------

* No metal-only change was made with the spares in this release, so their
  routability from a real fix is untested.
* The 15 um figure is centre to centre in a straight line, not the length
  of a route.

Sign-off output of S6
---------------------

An excerpt of the run's log, sign-off's verdict and the own checks'
verdicts in the order that ``make signoff`` ran them::

  signoff 1.6d: gfprx (block, asap7); logs in build/signoff/full
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        39 of 39 items passed
  PASS  clocks       40 of 40 items passed
  PASS  gatesim      24 of 24 items passed, 3055 s
  PASS  mutants      2 of 2 items passed, 3412 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gfprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FLOORPLAN PASS
  SCAN SHIFT PASS: 13 chains, 14574 shift cycles
  RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset
  HOLD BUFFERS PASS 790 buffers classed
  POWER BREAKDOWN PASS
  SPARE TABLE PASS
  LOCKSTEP PASS 27 runs, 4963004 cycles compared
  241 mutants: 159 caught, 0 survived, 80 equivalent, 2 out of reach of a short run (survived), 0 did not run
  ENABLE MUTANTS PASS with 2 survivors out of reach of a short run, listed above
  ERROR: 347900000: channel 0 counter 5 reads 2, expected 1
  ERROR: 350492000: channel 2 counter 5 reads 2, expected 0 to 1
  make[1]: *** [Makefile:582: rehunt-close] Error 1
