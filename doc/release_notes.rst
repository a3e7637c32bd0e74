gfprx release notes
===================

gfprx is the receive mapper of one 100G ODUC slice, built in ASAP7 as one
flat block with 12 SRAM macros. Each release below gives what changed, the
runs and commits that sign it off and what it left open, newest first. Every
run named here has a line in the run table (``runs/runs.rst``) and a record
in runs/. The README gives the targets and results of the current release.

Release 2.0, repairs (head, not a release)
------------------------------------------

**Status: laid out at 1.0625 GHz (run S15), not at 1.2 GHz.** Release 1.5
stays the current release.

Three defects of the step 1 sources (abf644e) delivered wrong data or lost a
register write with a good reply. The repairs change the RTL of a block
that had been laid out, so the block is laid out again, once, by a new run
of the flow:

* GMP after a relock (23bddfa). After a relock in mid-multiframe a
  tributary whose Cm is below its period passes no word until the next
  multiframe start, since its accumulator no longer holds (j x Cm) mod P_t;
  one whose Cm equals its period goes on at once. Before, stuff words were
  passed as data until that start, in packets of the right length with
  out_error low.
* A reset of the ring domain alone (23bddfa). The core sees it when
  core_clk runs again, returns its acknowledge toggle to 0 and serves a
  request claimed during the hold once, by a register access; before,
  after an odd number of accesses such a request was answered without an
  access, or the core repeated the last access by itself.
* The same reset with the lane clocks running (23bddfa, 0e7bf24). The
  core sees the lanes' reset when core_clk runs again, both FIFO pointers
  restart together and the re-hunt is counted by LANE_RESETS, with STATUS
  bit 21 left as it was; before, the core read stale entries, OVERFLOWS
  counted and bit 21 was set, and some packets left with wrong bytes.

The core's view of each lane and ring reset is a release synchronizer with
an asynchronous clear, so twenty flops now stay off the scan chains, where
ten did. The project's own bench gains six runs, relock_omfi,
relock_frame, relock_marker, domain_ring, domain_lanes and
domain_lanes_zero, which fail on abf644e and pass after the repairs
(verification plan, Release 2.0, repairs). The lockstep against release
1.5's RTL at revision 2 holds every earlier run cycle for cycle and requires
these six to differ. The ECO stage on the routed database also repairs
setup under 55 ps (27d221a), which sign-off's record of release 1.4 needs.

The fold equivalence checks and the metal-only ECO targets leave the
Makefile, since the repaired RTL differs from release 1.5 on purpose and the
new layout needs no metal-only change. Their scripts stay in flow/ and
tests/, and they run at commit abf644e.

Run S15 (``make signoff`` in a fresh clone of 4e79506) ended in
``SIGNOFF FAIL gfprx (not signed off): 28 passed; failed: record``: setup
+60.0 ps and 372 functional hold buffers pass, and the record fails on the
endpoints under timing exceptions (1,325 against 1,273 within 2%), the
routed wire length (2.40% above release 1.4's) and a pending row that no
longer fails. Both figures are listed in signoff/pending. The run record
gives the figures.

Release 2.0, step 1
-------------------

**Status: sources only, superseded by the repairs above.** Step 1 laid
nothing out at 1.2 GHz and signed nothing off.

Release 2.0 is to be the base revision for a 400G framer that clocks its
core at 1.2 GHz (833.33 ps). It is to be one layout that meets that period
and still serves the 1.0625 GHz framer, on the frozen outline, pins, macro
placement and power grid (specification, Timing budget, Speed grades).
Step 1 folds release 1.5 into the sources, constrains both grades and
measures the grade. Three commits make it:

* 6f93b6c folds release 1.5 into rtl/, model/ and tb_power/. STATUS bit 21
  (alignment lost, write one to clear, set by a count of MARKER_ERRORS or
  OVERFLOWS) is an ordinary register of the register file, which the flow
  scans like any other, so the core chains of a 2.0 layout gain one flop.
  CONFIG bits 11:8 read 2 for the base layers of release 2.0 (1 in release
  1.5, 0 before). model/ takes 1.5's model patch unchanged and the revision
  value 2, and nothing else. tb_power/ takes 1.5's runs alignment_events,
  alignment_overflow, alignment_window, alignment_resets and revision, and
  the revision run expects the model's value.
* 68be11f makes the func constraints take the core_clk period from
  CORE_PERIOD_PS (941.18 ps when unset). The out_*, out_ready and rst_n
  budgets are 425, 470 and 450 ps times period / 941.18 ps (376.30, 416.14
  and 398.43 ps at 833.33 ps), and the bound from core_clk into the lane
  and ring clocks is one core period (design review, DR-G1 and DR-G5).
  What both grades share moves to a common sign-off file. gfprx keeps the
  locked limits at 941.18 ps, and the new gfprx_1200 takes the 1.2 GHz
  limits, 833.33 ps and its own design description, design_1200.json,
  whose core_clk period and target are 0.83333 ns, so that its bench,
  throughput figure and power workload run at that period (DR-G2). The
  grade has no power goal until its closure plan.
* 9b98794 takes the release 1.5 ECO configuration, the patches in eco/ and
  the copy of the sources out of the head. ``make signoff`` signs off gfprx
  alone with the own checks beside it. The make variable CORE_PERIOD_PS
  moves the flow between grades and enters every stage's stamp. The clock
  report holds port registers to 5% of the core period (DR-G4). New own
  checks in ``make signoff``: fold-equivalence and fold-equivalence-test,
  alignment-fault-test, size-bench and grade-design-check (also in ``make
  ci``), and the lockstep now runs against release 1.5's RTL at revision 2
  (verification plan, Release 2.0, step 1).

The metal-only ECO scripts of release 1.5 stay, made generic for the next
fix (``make metal-eco`` and its companions, with ``make metal-eco-test``
on a small test table). No ECO table is open at the head.

Runs G1 (sign-off timing of the routed 1.4.1 layout at 833.33 ps) and G2
(the folded sources synthesized and placed at 833.33 ps) measure the grade.
Run S11 is ``make signoff`` at 1.0625 GHz on the folded sources, the
baseline of release 2.0. Runs FN1 (the function checks) and FQ1 (the fold
equivalence) check the fold.

Release 1.5
-----------

**Status: signed off** (runs S10 and R11).

Release 1.5 adds STATUS bit 21 (alignment lost: set by every deskew
re-hunt, cleared by a STATUS write with bit 21 set) and CONFIG bits 11:8
(revision, 1) as a metal-only change of the routed 1.4.1 database. The
1.4.1 RTL, model, testbench and flow stay as they are, so make still
rebuilds 1.4.1; eco/ holds the changes as patches that make applies to a
copy in the build folder, which is synthesized alone as the equivalence
reference. The ECO stage (``make eco2`` at the release commit) gives 12
spare cells of groups g056, g065 and g070 the function of its table
(``flow/eco2_table.tcl``), routes the table's 27 nets on M2 and M3 with
every other net held, and splices them into a copy of the 1.4.1 database.
No cell is added, removed, moved or resized; only the V1, M2, V2 and M3
masks change; pins, LEF and outline do not (integration notes, Release
1.5).

Run S10, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
e993903 beside the lock folder with an empty build folder, ended in
``SIGNOFF PASS gfprx: 28 passed`` and ``SIGNOFF PASS gfprx_eco2: 29
passed`` in 100 min 37 s, with every own check of both levels passing. It
rebuilt the 1.4.1 layout bit for bit and wrote gfprx_eco2's figures to
runs/signoff.csv for the first time. The frozen table names M1, M4 to M7
and V3 to V6 as unchanged; the 27 new VIA12 on cell pins, which sign-off
counts as M1 changes of their nets, stand in its ``except`` list with the
reason, and the layer comparison of the two GDS files shows the M1 mask
unchanged.

Release run R11, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of commit 50ad589 beside the lock folder with an empty build folder, ended
in ``SIGNOFF PASS gfprx: 29 passed`` and ``SIGNOFF PASS gfprx_eco2: 30
passed`` (lock and record compared at both, 18 of 18 figures each) in
101 min 47 s, with every own check of both levels passing and S10's
layouts byte for byte. Release 1.5 is signed off by S10 and R11. To
rebuild it: ``git checkout 50ad589 && make signoff SIGNOFF_ARGS=--release``.

Release 1.4.1
-------------

**Status: signed off** (runs S8 and R9).

Release 1.4.1 keeps the RTL, netlist and layout of release 1.4 and corrects
the reference model. After a re-hunt the model held every tributary for
three frames past its own relock and allowed a cut only for a packet that it
held open itself. The DUT may take the held words, go in frame from a FAS
among them one ODUflex frame before the model, and then must cut a packet
that the model does not hold. The model now allows one more cut in that
case (verification plan, Release 1.4.1). Only the re-hunt run 25 frames
apart changes, from 1 to 1 to 1 to 2 packets cut per channel (run MR1), and
it passes and runs in the sign-off extra bench at N_TRIB = 20. A cut
counted without an open packet and a cut counted twice each still fail
runs (run CF1, ``make cut-count-test``).

Run S8, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
d179f92 beside the lock folder with an empty build folder, ended in
``SIGNOFF PASS gfprx: 28 passed`` in 99 min 28 s with every own check
passing. It rebuilt the layout of S6 bit for bit (DEF, floorplan DEF,
netlist, and the GDS but for its date fields), so the figures of 1.4 stand.
Release run R9, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
of commit 5367dd8 beside the lock folder with an empty build folder, ended
in ``SIGNOFF PASS gfprx: 29 passed`` (lock and record compared, 18 of 18
figures) in 97 min 27 s with every own check passing and the same layout.
Release 1.4.1 is signed off by S8 and R9, with the layout of 1.4 unchanged.
To rebuild it: ``git checkout 5367dd8 && make signoff SIGNOFF_ARGS=--release``.

Closed in release 1.4.1:

* The model's cut range after a re-hunt that the DUT may lead, with every
  counter range of every run compared before and after the correction
  (run MR1), and two cut count faults that fail runs (run CF1, ``make
  cut-count-test``).
* The re-hunt run 25 frames apart stands in the sign-off extra bench at
  N_TRIB = 20, so it counts in coverage and mutants.
* The reset value of COUNT_LO and COUNT_HI in the interface register table.
* The cause of the rise in functional hold buffers from 326 (S5) to 408
  (S6): the rebuilt core_clk tree split launch and capture clocks nearer
  the root, and the spare flops' own paths did not cause it (run record of
  release 1.4).

Release 1.4
-----------

**Status: not signed off** (rehunt-close fails on the locked model).

Release 1.4 is the base revision for metal-only changes. It lays the 1.3
netlist out again with 109 groups of 13 spare cells (1,417 cells, 162 um2)
fixed in the base layers before global placement, at the same function,
pins, outline, macro placement, power grid, constraints and clock plan
(specification, Spare cells).

The flow places the groups after the macros and before the taps. Each group
holds two inverters, a buffer, two NAND2, two NOR2, AOI22, OAI21, XOR2, AO22
(the kit has no 2:1 multiplexer), a scan flop on core_clk and a tie-low
cell, all LVT and FIRM (``flow/spares.tcl``). Groups stand on a grid of
19.5 x 18.6 um, in a column down each channel between macros and in two
staggered columns in the west strip. The stitch leaves the spare flops off
the 13 chains, and they become dont_touch right after the clock tree is
built. ``make views`` adds the spare list (``gfprx_spares.csv``), and the
integration notes say what 1.4 changes for the parent: nothing at the pins,
and new base layers.

Run S6, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
c7a53d7 beside the lock folder with an empty build folder, ended in
``SIGNOFF PASS gfprx: 28 passed`` (lock compared), with the layout of trial
run T1 bit for bit. Every own check passed but one. The extra bench's run
of re-hunts 25 frames apart (``make rehunt-close``) counts two cut packets
on 17 of the 20 channels where the locked reference model allows one. The
specification's cut rules say that the RTL is right and the model misses a
cut (verification plan, Release 1.4), so the run stays in as a listed miss
in signoff/pending, and ``make signoff`` fails on it.

The run is one of the project's own checks, with a row of its own in
signoff/pending, and not an extra bench of the sign-off configuration. There
one failing run would end the coverage and mutant checks in ERROR, so
sign-off's verdict is PASS rather than OPEN.

Release run R7, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit bb1af66 beside the lock folder with an empty build folder, rebuilt
the same layout bit for bit and ended in ``SIGNOFF PASS gfprx: 29 passed``
(lock and record compared) in 92 min 41 s on a shared machine, again with
rehunt-close as the only failing own check. Release 1.4 is therefore not
signed off until the locked model is corrected. Release 1.3 stayed the
signed-off release, with its commit and rebuild command, until release
1.4.1 signed 1.4's layout off.

Figures come from S6 at commit c7a53d7 and from T1, whose layout S6 rebuilt
bit for bit (``runs/r18_release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - Spare figure (S6 layout)
     - Value
   * - Groups, cells, area
     - 109, 1,417, 162.1 um2
   * - Spare flops, on no chain
     - 109
   * - Utilization at the floorplan
     - 55.80% (1.3: 55.46%)
   * - Farthest cell from a spare of each kind
     - 14.35 um (lane 3 strip), bar 15 um
   * - Power of the spares at TT
     - 0.147 mW, 0.145 mW of it at the flops' clock pins
   * - Extra hold buffers against 1.3
     - 144 (408 functional, limit 486)

Closed in release 1.4:

* Review rows DR-S1 to DR-S4, each with its test (design review record).
  The plan's single east-edge group per lane strip left the write pointer
  synchronizers up to 20 um from a spare flop in trial P1, so the strips
  carry two staggered columns of full groups on core_clk instead.
* Sign-off's logic group on the first placed database with spares (run L1,
  ``make signoff-logic-placed``) found every spare flop's clock pin
  unconnected. After the fix (L2) it passed with no [[allow]] entry.
* The enable mutant draw passes (159 caught, 80 equivalent, 2 out of reach
  with their reasons, none surviving) with the new reset_sweep run, and is
  part of ``make signoff``.
* The random-start lockstep passes. The harness holds both revisions'
  assertions off until the first reset ends.

Open in release 1.4:

* rehunt_close fails on the locked model, which is listed with its figure
  in signoff/pending. The verification plan gives the model's correction.
* No metal-only change has yet been made with the spares, and the 15 um
  figure is a straight line between cell centres, not a route.
* The hold buffer count rose from 646 to 790 with the 109 new core_clk
  sinks.
* Carried from 1.3: the equivalence tool cannot prove 1.3 equal to 1.2 (the
  lockstep stands in), the stats register files are open 37.5% of the
  cycles, the DRC deck samples 94 of 468 windows, and the SRAM views are
  typical only.

Release 1.3
-----------

**Status: signed off** by runs S5 and R6.

Release 1.3 is the power recovery. It gates every SRAM clock pin by its
access and 66 register groups (3,959 flops) by their load condition, at the
same function, pins and outline (specification, Clock gates and wrappers).

Run S5, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
0959f1e with an empty build folder, ended in ``SIGNOFF PASS gfprx: 27
passed`` in 60 min 42 s, with every own check passing, the lockstep against
release 1.2 included. Release run R4 (commit 9151b39) rebuilt the same
layout bit for bit and ended in ``SIGNOFF PASS gfprx: 28 passed``, but
``make signoff`` then failed in the lockstep, which started the extra
bench's runs under the wrong top. Commit 6c4bd1d fixed it. Release run R6,
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 9f4b769
beside the lock folder with an empty build folder, ended in ``SIGNOFF PASS
gfprx: 29 passed`` (lock compared) in 66 min 26 s, with the same layout bit
for bit, both power goals met and every own check passing. The record is
``runs/r17_release_1_3.rst``.

Power and the figures that the clock gates move, at TT on the workload run,
from runs S4 (commit 57f1c14), S5 (commit 0959f1e) and S6 (commit c7a53d7):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (S4)
     - 1.3 (S5)
     - 1.4 (S6)
     - Goal
   * - Block power
     - 103.73 mW
     - 57.99 mW
     - 58.28 mW
     - at most 72.6 mW
   * - Standard-cell power (block less macros)
     - 38.40 mW
     - 31.92 mW
     - 32.21 mW
     - at most 34.6 mW
   * - SRAM macros
     - 65.33 mW
     - 26.07 mW
     - 26.07 mW
     -
   * - Register clock pins
     - 17.60 mW
     - 12.72 mW (0.67 gated, 12.06 free)
     - 12.67 mW (0.67 gated, 12.00 free), spare flops 0.15 mW
     -
   * - core_clk tree and gates
     - 7.87 mW
     - 6.30 mW
     - 6.69 mW
     -
   * - Functional hold buffers
     - 486
     - 326
     - 408
     - at most 486
   * - Setup func SS / hold worst
     - +53.2 / +5.4 ps
     - +37.6 / +3.7 ps
     - +67.2 / +7.0 ps
     - >= 0
   * - core_clk skew / insertion SS
     - 27.0 / 235.4 ps
     - 46.1 / 270.2 ps
     - 54.1 / 280.0 ps
     - 80 / 350 ps
   * - Synthesized cells / utilization at floorplan
     - 63,110 / 56.03%
     - 60,740 / 55.46%
     - 60,740 / 55.80%
     - 56% +- 1
   * - Throughput, bench cycles
     - 100%, 84,293
     - 100%, 84,293
     - 100%, 84,293
     - 100%

Open in release 1.3:

* The equivalence tool cannot prove 1.3 equal to 1.2, because the gated
  macro clock pins differ by design and 1,381 registers have no partner.
  ``make lockstep`` stands in with 24 bench runs and no output difference,
  which is not a proof.
* ``make enable-mutants``, the draw over the new gate enables, left two
  survivors (the statistics accumulators of channels 8 and 9 without their
  reset term, at N_TRIB = 20) and failed. It was therefore not part of
  ``make signoff`` until the reset_sweep run caught them (verification plan,
  Release 1.4).
* The core_clk skew bound was chosen from four runs at global route, and the
  hold buffer count swings with it.

Release 1.2
-----------

**Status: signed off** by runs S4 and R3.

Release 1.2 is the next base revision. The channel enable of release 1.1 is
in rtl/, model/ and tb/, and the flow lays the block out from it. Function
and port behaviour are those of 1.1, and the synthesized netlist was proved
equivalent to that of 1.1's patched RTL. The three channel enable tests now
run inside the twelve runs of the design's bench (ring, short_packets and
long_frames), so they bind at a release and run in sign-off's gate-level
simulation, and an extra bench runs the register and traffic tests at
N_TRIB = 20. For the parent nothing changes at the pins. The LEF is byte for
byte that of 1.1 (integration notes, Release 1.2). The RTL changed once
after its freeze, for this release (specification, Sizing).

Run S4, a whole ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 57f1c14 with an empty build folder, ended in ``SIGNOFF PASS gfprx: 27
passed``, with the project's own checks passing. Release run R3, ``make
signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit a2b459a, ended
in ``SIGNOFF PASS gfprx: 28 passed`` in 61 min 46 s, with the same layout
bit for bit and every own check passing (``runs/r15_release_1_2.rst``). CI
(``make ci``) on a clean clone of commit 57f1c14 with an empty HOME passed
in 15 min 21 s, with run S4 sharing the machine.

Two settings of the flow changed, each with its reason from a report of run
P1 (``runs/r15_release_1_2.rst``). The ECO stage repairs hold under a 3 ps
margin, since sign-off read a 0.17 ps hold miss where the stage's own
extraction read +1.1 ps. The floorplan keeps the frozen core, since the new
cells would have widened it by three sites.

Closed in release 1.2:

* The enable tests are in the design's bench and in gate-level simulation.
* The write window is judged against the window that the specification's
  stage counts give, 3.76 ns wide, and a write taking effect 3 core cycles
  late or early fails (``make enable-window-test``).
* A toggled channel with its reference word after its first byte's word is
  reached inside windows (channel 4, alignment 8).
* The N_TRIB = 20 bench runs the enable traffic as well as the register
  checks.
* Of the seven 1.0-logic survivors of 1.1's focused mutant run, four are
  caught by new steps. The reset step with ring_clk stopped now fails on its
  fault. An assertion at the ports holds that no enabled active calendar
  entry names a tributary of N_TRIB or more.
* The ECO stage's fill list holds every Vt.

Power baseline of release 1.2, from run S4's sign-off power at TT on the
workload run (``make power-breakdown``, ``runs/r16_power_baseline.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - SRAM macros: 8 fakeram_256x128, 2 + 2 register files
     - 38.35, 26.99
     - 63.0%
   * - Register clock pins (18,951 flops)
     - 17.60
     - 17.0%
   * - Registers, data and leakage
     - 5.54
     - 5.3%
   * - core_clk tree (422 buffers) and its 52 clock gates
     - 7.79, 0.08
     - 7.6%
   * - Lane and ring clock networks
     - 0.40
     - 0.4%
   * - Combinational logic, synthesized and added by the flow
     - 5.36, 1.50
     - 6.6%
   * - Hold buffers (747)
     - 0.12
     - 0.1%
   * - Leakage, included above: macros, LVT, RVT, SLVT cells
     - 1.547, 0.057, 0.004, 0.030
     - 1.6%
   * - Total
     - 103.73
     -

By unit, the buffer banks draw 43.7 mW, the statistics 15.2 mW, the
delineator 10.9 mW, the page link and descriptor register files 6.9 mW
each, the slot demultiplexer 4.2 mW, the assembler and the scheduler 3.1 mW
each, the framer 2.3 mW and each lane 0.55 mW. Glitches and any activity
window are left out, and the SRAM figures are estimates.

Open in release 1.2:

* The cut queue's two-cut enable stuck at 1 survives in every draw. It
  needs four cuts waiting, which no run reaches.
* The other survivors of the 1.0 draw, the 1.1 focused run and the 1.2
  draw cannot be seen at the ports. The verification plan's Mutant
  survivors gives the reason for each. Among them is ``in_trib < N_TRIB``
  stuck at 1, whose condition the calendar assertion holds.
* The window check does not resolve a write one or two core cycles late or
  up to three early, since the simulator never resolves a synchronizer
  late, and no lane skew is applied while a write is in flight. DISCARDS
  never wraps, and the N_TRIB = 20 bench does not run enable_workload.
* 747 hold buffers, 486 of them on short functional paths between gated
  and free branches of the core tree.
* The repair on extracted wires after detailed routing placed 67 HB delay
  cells (53 hold buffers, 14 lane input buffers), which the flow's
  DONT_USE_CELLS bars. They pass every sign-off check and were left.
* The twelve runs took 32.0 s together in S4 on a loaded machine (22.9 s
  alone), within sign-off's 40 s but above the 30 s that design.json gives
  for the bench.
* Carried from 1.0: the DRC deck runs on 94 of the die's 468 windows per
  run, and the SRAM masters have no layout in the kit and typical-only
  timing views. Sign-off charges each register file 6.75 mW and each buffer
  macro 4.79 mW (Liberty plus the requirements' figures), on which the IR
  and power figures rest.

Release 1.1
-----------

**Status: signed off** by run E2.

Release 1.1 added a per-channel enable. CHANNEL_ENABLE (0021) stops a
channel's client packets whole while its framer and delineator keep running,
and DISCARDS (000D) counts the packets so discarded (interface description,
Channel enable). It was made as an ECO on the routed 1.0 database, with 263
cells added and none removed, resized or moved, and 424 nets routed again
(``runs/r14_eco1_channel_enable.rst``). Run E2, ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 0609e46, ended in
SIGNOFF PASS at both gfprx and gfprx_eco1. Its RTL patches, ECO scripts and
sign-off configuration left main with release 1.2 and stay at commit
4f7372c.

Release 1.0.1
-------------

**Status: signed off** by run R2.

Release 1.0.1 is the layout L16 of release 1.0, rebuilt from a clean
checkout. Release 1.0 (commit 18da23d) stopped at global route when built in
an empty build folder, because the stage copied a report that the router
writes only with overflow left. In 1.0.1 every stage clears the stock flow's
results, reports and logs of itself and the stages after it before it runs,
and global route takes its congestion table from the stage log, which holds
it on every run. No RTL, constraint or layout setting changed.

Release run R2, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit a22c532 with an empty build folder, took 46 min 49 s and ended in
``SIGNOFF PASS gfprx: 28 passed``, with the project's own checks passing.
Its layout is bit for bit that of S3, and every figure equals S3's
(``runs/r13_release_1_0_1.rst``).

Release 1.0
-----------

**Status: signed off** by run S3.

Release 1.0 is the layout L16 of commit 538f730 and the RTL of f4fb7b9. It
holds the RTL and its testbench, the constraints of both modes, the flow
from synthesis to GDS with its ECO stage, and the scripts that build the
hand-off set. ``make signoff`` rebuilds every stage and runs the sign-off
command and the project's own checks. ``make views`` builds the GDS, LEF, a
Liberty model for each mode at SS and FF, the routed netlist, SPEF at each
corner, the SDC of each mode, the per-lane report and the checksum list.
The integration notes give what the parent must hold.

Closed in release 1.0: the lane clock slew and insertion over every sink,
the V0.M1.AUX.3 marker (signals now route from M2), the block's 1% share of
the IR drop, hold buffers cut from 2,849 to 695 by ordering the scan chains
by clock leaf, and the scan and reset checks on the final netlist.

Open in release 1.0:

* The DRC deck of the sign-off command runs on 94 of the die's 468 windows
  per run, so the rest of the die is sampled, not checked.
* 495 of the 695 hold buffers of L16 sit on short functional paths between
  gated and free branches of the core tree, which the tree builder balances
  only coarsely. They were not attacked.
* Three mutant survivors, and one reset step (ring_clk stopped across rst_n)
  that was not seen to fail on its fault, are listed in the verification
  plan.
* The SRAM masters have no layout in the kit, so their cells in the GDS are
  empty.
* The register files are charged 5.8 mW each in sign-off's power (Liberty
  plus the requirements' 0.9 mW), against the requirements' estimate of
  0.9 mW. The IR figures rest on that and on typical-only SRAM views.

Targets of earlier releases
---------------------------

The 1.3 figures come from run S5 at commit 0959f1e, which R4 and R6 rebuilt
bit for bit (coverage from R6, after the exclusion of one unreachable
branch), the 1.2 figures from run S4 at commit 57f1c14, the 1.1 figures
from run E2 at commit 0609e46 and the 1.0 figures from run S3 at commit
0746ad5, unless another source is named. Clock and lane figures come from
the project's clock report on each layout and its extracted SPEF at each
corner. "As 1.2" and "as 1.1" give the figure of that release's column.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 1.3 (S5)
     - 1.2 (S4)
     - 1.1 (E2)
     - 1.0 (S3)
   * - Setup at SS with 5% OCV, func
     - positive
     - +37.6 ps
     - +53.2 ps
     - +26.5 ps
     - +34.6 ps
   * - Setup in shift
     - positive
     - +255.6 ps (SS)
     - +184.7 ps (SS)
     - +288.6 ps (SS)
     - +287.7 ps (SS)
   * - Hold at SS and FF, both modes
     - positive
     - +3.7 ps (shift FF), +5.6 ps (func FF), +21.8 ps (SS)
     - +5.4 ps (shift FF), +9.0 ps (func FF), +25.3 ps (SS)
     - +5.2 ps (shift FF), +6.7 ps (func FF), +28.9 ps (SS)
     - as 1.1
   * - core_clk skew, insertion
     - 80 ps, 350 ps
     - SS 46.1 ps, 270.2 ps; FF 33.3 ps, 161.3 ps
     - SS 27.0 ps, 235.4 ps; FF 26.4 ps, 145.8 ps
     - SS 32.3 ps, 237.7 ps; FF 32.3 ps, 149.7 ps
     - SS 31.8 ps, 237.5 ps; FF 32.4 ps, 149.6 ps
   * - Lane capture skew over 34 flops, SS / FF
     - 20 ps
     - 1.8 to 2.5 ps / 1.5 to 2.5 ps
     - 0.9 to 2.1 ps / 0.9 to 2.3 ps
     - 1.6 to 2.3 ps / 1.8 to 2.5 ps
     - as 1.1
   * - Lane insertion at the capture flops, SS / FF
     - 120 ps
     - 87.6 to 89.4 ps / 55.6 to 57.7 ps
     - 86.6 to 90.0 ps / 54.9 to 58.2 ps
     - 86.0 to 90.1 ps / 55.0 to 58.1 ps
     - as 1.1
   * - Lane insertion over all 585 sinks, SS / FF
     - 120 ps
     - 101.8 to 103.0 ps / 63.8 to 65.5 ps
     - 101.3 to 102.4 ps / 63.0 to 65.3 ps
     - 95.9 to 103.6 ps / 60.7 to 65.4 ps
     - as 1.1
   * - Lane window slack, setup and hold, SS / FF
     - positive
     - at least 183.4 and 206.2 ps / 213.5 and 205.5 ps
     - at least 174.1 and 201.9 ps / 211.7 and 206.8 ps
     - at least 158.8 and 204.1 ps / 205.0 and 206.3 ps
     - as 1.1
   * - Deskew up to two lane cycles
     - shown by the testbench
     - run deskew passes
     - run deskew passes
     - run deskew passes
     - run deskew passes
   * - Throughput, workload run
     - 100%
     - 100%, 84,293 cycles
     - 100%; with one channel disabled every other channel's bytes
       delivered
     - as 1.2
     - 100%
   * - SLVT share
     - at most 35%
     - 2.77%
     - 3.52%
     - 2.13%
     - 2.04%
   * - Static IR drop per rail
     - 2% (block share 1%)
     - VDD 0.32%, VSS 0.44%
     - VDD 0.69%, VSS 0.93%
     - VDD 0.69%, VSS 0.93%
     - VDD 0.69%, VSS 0.93%
   * - Clock slew at TT
     - 60 ps
     - 55.1 ps
     - 51.7 ps
     - 53.4 ps
     - 53.4 ps
   * - DRC
     - no marker beyond a stock block's
     - 0 in the 94 windows
     - 0 in the 94 windows the deck ran
     - 0 in the 94 windows
     - 0 in the 94 windows
   * - Routing, LVS, antenna
     - clean
     - as 1.2
     - 0 router violations, 0 opens and shorts; LVS passes; no antenna
       rules in the kit
     - as 1.2
     - as 1.2
   * - Utilization
     - 56% at the floorplan
     - 55.46% at the floorplan, 56.73% routed
     - 56.03% at the floorplan, 57.33% routed
     - 57.36% routed
     - 56.0% at the floorplan, 57.28% routed
   * - Outline
     - 3:2, long edges north and south
     - unchanged; LEF byte for byte that of 1.2
     - die 257.58 x 171.99 um, core 253.26 x 167.67 um (frozen)
     - unchanged (frozen check)
     - die 257.58 x 171.99 um
   * - Size
     - estimate of about 48,000 cells, corrected to the count at
       N_TRIB = 8; ceiling 96,000
     - 60,740
     - 63,110 standard cells in the synthesized netlist (sign-off's
       synth_cells; the 12 macros are not counted)
     - 63,110 (patched copy)
     - 63,047
   * - Coverage
     - 90% lines and branches
     - 99.88% lines, 99.68% branches (R6; S5 99.52% before one unreachable
       branch was excluded with its reason)
     - 99.9% lines, 99.7% branches by the design's bench
     - 99.76% lines, 99.52% branches
     - 99.8% lines, 99.5% branches
   * - Mutants
     - 85% of 30, 70% of 20 control
     - 86.7% (26 of 30), 80% (16 of 20) by the design's bench, a new draw
     - 90% (27 of 30), 80% (16 of 20) by the design's bench
     - 90%, 80% with the extra benches; 75% of control by the design's
       bench
     - 90%, 80%
   * - Gate-level simulation, equivalence
     - pass
     - 12 runs on both netlists; routed netlist equal to the synthesized one
     - 12 runs, the enable tests among them, from four starts on both
       netlists; routed netlist equal to the synthesized one
     - 12 runs on both netlists, the new tests on the routed netlist
     - 12 runs on both netlists
   * - Timing models against the routed netlist
     - within 2% of the period
     - worst difference under 1 ps
     - worst difference under 1 ps
     - worst difference under 1 ps
     - worst difference under 1 ps, func and shift at SS and FF
   * - Power on the workload at TT
     - (reported)
     - 57.99 mW, 26.07 mW of it in the macros
     - 103.7 mW, 65.3 mW of it in the macros (breakdown under Release 1.2)
     - 103.8 mW
     - 103.7 mW

Releases kept
-------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Rebuild
   * - 1.5
     - 50ad589
     - ``git checkout 50ad589 && make signoff SIGNOFF_ARGS=--release``
       (1.4.1's views in build/views, 1.5's in build/eco2/views)
   * - 1.4.1
     - 5367dd8
     - ``git checkout 5367dd8 && make signoff SIGNOFF_ARGS=--release``
       (views in build/views)
   * - 1.4 (not signed off: rehunt-close)
     - bb1af66
     - ``git checkout bb1af66 && make signoff SIGNOFF_ARGS=--release``
       (views in build/views)
   * - 1.3
     - 9f4b769
     - ``git checkout 9f4b769 && make signoff SIGNOFF_ARGS=--release``
       (views in build/views)
   * - 1.2
     - a2b459a
     - ``git checkout a2b459a && make signoff SIGNOFF_ARGS=--release``
       (views in build/views)
   * - 1.1
     - 4f7372c
     - ``git checkout 4f7372c && make views``, which builds 1.0.1 and then
       the ECO's hand-off set in build/eco1/views. ``make signoff`` signs
       off both.
   * - 1.0.1
     - a22c532
     - ``git checkout a22c532 && make signoff SIGNOFF_ARGS=--release``
