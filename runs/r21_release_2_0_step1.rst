Release 2.0, step 1: the fold and the 1.2 GHz grade measured
==============================================================

Release 2.0 is to be one layout that meets core_clk at 1.2 GHz
(833.33 ps) and still serves the 1.0625 GHz framer (architecture, Release
2.0). Step 1 folds release 1.5 into the sources, constrains both grades
from one period variable and measures the grade; no 2.0 layout is closed
at 1.2 GHz yet. This record covers the fold's checks (FQ1, FN1), the two
measurements of the grade (G1 on the routed 1.4.1 layout, G2 on the folded
sources placed at 833.33 ps), the power at the grade, the bench at the
grade, and the baseline sign-off of the folded sources at 1.0625 GHz (S11,
S12).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Outcome
   * - FQ1
     - 9b98794, then fbfa611 for the test's report reader
     - ``make fold-equivalence`` and ``make fold-equivalence-test``
     - revision 1 against release 1.5's RTL: EQUIVALENT (the checker's
       certificate accepted); revision 2: the two points
       ``u_ring.u_regs.ack_rdata[8]`` and ``[9]`` differ and nothing else
       (INCONCLUSIVE, with the points listed)
   * - FN1
     - 9b98794
     - ``signoff run signoff/gfprx.toml --only lock,design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, 5 passed: bench 20 of 20, throughput 100%
       (84,293 cycles), lines 99.88%, branches 99.68%, mutants 86.7% and
       75.0% control; 60 min on a shared machine
   * - G1
     - 68be11f
     - ``signoff run signoff/gfprx_1200.toml --only timing -j 4`` on run
       S10's routed 1.4.1 layout (``-D build=S10_BUILD -D
       layout=S10_BUILD/final/gfprx.def``), now ``make grade-timing
       GRADE_BUILD=S10_BUILD``
     - SIGNOFF FAIL gfprx_1200, 7 passed, slack failed: setup func SS
       -8.8 ps; 14 min 42 s
   * - G1p
     - 68be11f
     - the same with ``--only power,ir`` (``make grade-power``)
     - power 8 of 8, IR 2 of 2 passed; 61.53 mW
   * - G1b
     - fbfa611
     - the same with ``--only lock,design,bench`` (``make grade-bench``)
     - bench 19 of 20: run test=reset fails; throughput 100% (95,265
       cycles)
   * - G1c
     - 81823a5
     - ``make grade-classes GRADE_OUT=G1_OUT``
     - 3 failing endpoints in two classes, sign-off's WNS and TNS exactly
   * - G2
     - 9b98794
     - ``make place floorplan-check CORE_PERIOD_PS=833.33 NUM_CORES=4`` in
       a fresh clone, then the class report on its placement (``make
       place-classes CORE_PERIOD_PS=833.33``)
     - placed WNS -6.4 ps, TNS -6.4 ps, one endpoint; 55.81% at the
       floorplan
   * - G2r
     - e0879ad
     - the class report on run S10's placement of the 1.4.1 netlist,
       timed at 833.33 ps
     - 48 failing endpoints, WNS -47.3 ps, TNS -664.0 ps
   * - L16
     - 9b98794
     - ``make gds floorplan-check-final`` at 1.0625 GHz in a fresh clone
     - the folded sources laid out; 55.78% at the floorplan
   * - RD1
     - fbfa611
     - run test=reset of G1b's bench, at 833.33 and 941.18 ps, with debug
       prints in a copy of the bench and RTL, other seeds and periods
     - the stream of the failing phase, not the period, decides the
       failure (below)
   * - S11
     - fbfa611
     - ``make signoff`` at 1.0625 GHz in a fresh clone beside the lock
       folder, empty build folder
     - see Baseline
   * - HC1
     - fbfa611
     - ``python3 scripts/hold_compare.py S10_BUILD S11_BUILD --names S10 S11``
     - the functional hold buffers by unit and the tree (below)
   * - MT1
     - 50ecc0a
     - ``make metal-eco-test`` and the other metal-only targets with the
       test table on run S10's final database
     - every case as it must be (below)
   * - S12
     - 0fd1304
     - ``make signoff`` at 1.0625 GHz in a fresh clone beside the lock
       folder, empty build folder, with the metal-only fault tests
     - see Baseline

The fold
--------

rtl/ takes STATUS bit 21 and the CONFIG revision into the read multiplexer
itself, and the alignment-lost register is an ordinary register that the
flow swaps for a scan flop. model/ changes by release 1.5's model patch and
the revision value 2 alone (commit 6f93b6c), and is locked again from that
commit beside the testbench.

FQ1 synthesized rtl/ with its revision constant at 1 and compared it with
release 1.5's RTL (the RTL of 50ad589 with its RTL patch)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0

At revision 2 the checker finds the two read data registers of CONFIG's
bits 8 and 9 and no other point, which ``tests/fold_points.py`` requires::

    diagnosis: points that differ, with registers paired by name or
    behaviour (2): _19533_[8]:data, _19533_[9]:data
    FOLD POINTS PASS INCONCLUSIVE, 2 differing points, all at ack_rdata bits 8 and 9

The checker ends that comparison in INCONCLUSIVE rather than
NOT-EQUIVALENT, because it relates no reset state of the two designs, but
it names the differing points, and the reader fails on the EQUIVALENT
report of revision 1. FN1 passed every function check of gfprx with the
release 1.5 runs in the shared extra benches, at the figures of release
1.5's patched copy (coverage 99.88% and 99.68%, mutants 86.7% and 75.0%
control). The same checks pass inside S11 and S12, with the lockstep
against release 1.5's RTL at revision 2 (33 runs, 5,697,876 cycles), the
ten alignment fault cases, the revision run at N_TRIB = 20, the enable
mutant draw and the cut count faults.

G1: the routed 1.4.1 layout at 833.33 ps
----------------------------------------

Sign-off's timing of ``gfprx_1200`` on run S10's layout, in both modes at
SS, TT and FF, with the constraints as read at 833.33 ps::

    FAIL  slack        38 of 39 items passed, 434 s
            fail setup/func/SS: -0.008785 ns (at least 0), u_gfp.u_descramble.out_next_start[4]$_DFF_P_/QN
            to u_gfp.u_frame.out_gap[2]$_DFF_P_/D; 3 of 39344 endpoints miss, by 0.01236 ns in all
    PASS  constrained  19 of 19 items passed, 881 s
    PASS  exceptions   3 of 3 items passed, 882 s
    PASS  clocks       40 of 40 items passed, 882 s
    PASS  sdc          25 of 25 items passed, 882 s
    SIGNOFF FAIL gfprx_1200 (not signed off): 7 passed; failed: slack

.. list-table:: G1, worst slack by mode and corner (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - -8.8 (3 endpoints, TNS -12.4)
     - +116.9
     - +175.9
   * - setup, shift
     - +239.6
     - +313.4
     - +355.2
   * - hold, both modes
     - +26.3
     - +14.6
     - +7.0

Hold is that of 1.4.1 at every corner: the rising-edge launches into the
falling-edge SRAM input registers lose 54 ps of hold margin, and none of
them is near the worst. The port and crossing items pass. Sign-off's sdc
check holds the budgets of 376.30, 416.14 and 398.43 ps to the limits'
shares (DR-G5), its clocks check finds the 606 core port registers within
6.6 ps of their mean arrival at SS against the bar of 41.7 ps (DR-G4), and
the bound from core_clk into the lane and ring clocks reads 833.33 ps
(DR-G1). The class report (G1c) gives the slack of each of them:

.. list-table:: G1, interfaces that follow the core period (ps)
   :header-rows: 1

   * - Interface
     - Setup
     - Hold
   * - out_* outputs, 376.30 ps budget
     - +67.3
     - +117.0
   * - out_ready input, 416.14 ps
     - +60.5
     - +59.2
   * - rst_n input, 398.43 ps
     - +215.1
     - +69.1
   * - core_clk into lane and ring clocks, 833.33 ps bound
     - +596.3
     - no hold relation
   * - lane and ring clocks into core_clk, 941.18 ps bound
     - +394.3
     - no hold relation
   * - rst_n into lane and ring clocks, 1,142.86 ps bound
     - +335.4
     - no hold relation

``make grade-classes`` gives the failing endpoints by class, with the same
WNS, TNS and count as sign-off (``scripts/path_classes.tcl``, on the
database and SS parasitics that sign-off read):

.. list-table:: G1, failing setup endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - per-tributary context loops
     - 1
     - -1.3
     - -1.3
   * - GFP-F header chain
     - 2
     - -8.8
     - -11.1
   * - every other class
     - 0
     -
     -

.. list-table:: G1, worst paths of each class
   :header-rows: 1

   * - Path
     - Slack
     - Depth (buffers)
     - Cell / wire (ps)
     - Fanout
     - Distance (um)
     - Launch / capture / CRPR (ps)
   * - u_gfp.u_descramble.out_next_start[4] to u_gfp.u_frame.out_gap[2]
     - -8.8
     - 19 (2)
     - 777.7 / 4.9
     - 46
     - 13.3
     - 237.4 / 201.7 / 27.9
   * - u_gfp.word_data[29] to u_gfp.u_header.out_good[15]
     - -2.3
     - 8 (1)
     - 753.8 / 3.6
     - 10
     - 8.5
     - 243.4 / 201.5 / 15.3
   * - u_gfp.u_frame.forward to u_gfp.u_frame.out_gap[3]
     - -1.3
     - 23 (8)
     - 756.7 / 5.4
     - 13
     - 7.1
     - 242.0 / 201.7 / 20.5

Every failing path is short, inside u_gfp, and made of cells: wire is
under 6 ps of each, and no path spans more than 14 um. The worst runs
from the descrambler's next-start register through the byte shift, the
tHEC CRC and the gap subtract of the payload-header stage, 19 cells of
which 14 are already SLVT from the 1.0625 GHz repair, with one net of
fanout 46 after the first gate. The second is only 8 cells, but x1 RVT and
LVT cells with 100 to 190 ps slews. The context loop steers the frame
context by the forward select through three inverter stages of fanout 13.
In all three the launch clock arrives 36 to 42 ps after the capture clock
(a leaf on another branch), and common-path pessimism returns 15 to 28 ps
of it, so 8 to 27 ps of each path is clock skew. The nearest passing
endpoints of other classes are calendar and GMP (+2.2 ps), the half-cycle
path into a bank's input registers (+13.2 ps) and the scheduler (+21.7 ps),
from a run of the same report with a 700 ps window.

G1p: power and IR drop at 1.2 GHz
---------------------------------

Sign-off's power of ``gfprx_1200`` on the same layout, on the workload run
at TT with the activity taken at the grade's period. Its workload log
shows the period that ``design_1200.json`` gives (DR-G2)::

    test workload, seed 1, core_clk period 0.83333 ns
    SIGNOFF clock core_clk 0.833000 95264

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Figure
     - 1.0625 GHz (S10)
     - 1.2 GHz (G1p)
     - Change
   * - block
     - 58.28
     - 61.53
     - +5.6%
   * - macros
     - 26.07
     - 26.63
     - +2.1%
   * - standard cells (block less macros)
     - 32.21
     - 34.90
     - +8.4%
   * - IR drop, VDD / VSS
     - 0.32% / 0.44%
     - 0.36% / 0.48%
     -

The workload's traffic comes at the lane rate, so the same 79.4 us of
traffic takes 95,264 core cycles at 833.33 ps against 84,293 at 941.18 ps.
Only the clock and the logic clocked on every edge grow with the
frequency, and the block rises by 5.6%, not by the 13% of the clock. The
standard cells at 34.90 mW lie above the 1.0625 GHz goal of 34.6 mW, which
``gfprx_1200`` does not carry; the grade's power goals come with its
closure plan.

G1b and RD1: the bench at 833.33 ps
-----------------------------------

Sign-off's bench check of ``gfprx_1200`` (the locked bench's twelve runs
and the extra benches, at the grade's period) passes 19 of its 20 items,
with throughput 100% (95,265 core cycles). Run test=reset fails::

    test reset, seed 1, core_clk period 0.83333 ns
    ERROR: 104820430: model: channels 0 to 2 not delivering after 10 frames

RD1 traced it to the bench's stimulus. The last phase of the run starts a
new stream seeded from the lane cycles sent so far (``new_stream``), and
the earlier phases wait in core cycles, so at 833.33 ps the phase starts
470 ns earlier and draws generator seed 1257 in place of 1668. With that
stream, tributary 2 (6 slots) meets a false GFP-F header with PLI 33,766
in its first hunt, and both the model and the RTL stay in PRESYNC for
about 2,110 tributary words until the next cHEC fails; the ten-frame limit
of ``wait_synced`` runs out 0.9 us before that. The RTL follows the model
cycle for cycle throughout:

.. list-table:: RD1, the same phase at both periods
   :header-rows: 1

   * - Generator seed forced
     - 941.18 ps
     - 833.33 ps
   * - 1257
     - fails
     - fails
   * - 1668
     - passes
     - passes

Bench seeds 2 to 8 pass at 833.33, 870, 900 and 941.18 ps, and seed 1
passes at 800, 850 to 880, 900, 920 and 1,000 ps. The miss is therefore
the bench's limit, not a behaviour of the RTL at the faster clock. The
bench is locked, so the correction goes to its owner: the limit must
cover one false lock on the smallest tributary of the test (about 6,300
tributary words, some 22 ODUC frames at 6 slots, against 10), and a
stream seeded from the bench seed alone would give both grades the same
traffic. It is listed in ``signoff/pending``.

G2: the folded sources placed at 833.33 ps
------------------------------------------

G2 synthesized the folded sources for 833.33 ps and took them through the
flow to detailed placement with the constraints at 833.33 ps, in a build of
its own. The placement is timed at SS with the constraints' OCV derates
and uncertainty, on estimated wires with ideal clocks, since the tree
comes later.

.. list-table:: G2 against 1.4.1 and the folded sources at 1.0625 GHz
   :header-rows: 1

   * - Figure
     - 1.4.1 (S10)
     - 2.0 at 941.18 ps (L16)
     - 2.0 at 833.33 ps (G2)
   * - synthesized cells / registers
     - 60,752 / 18,952
     - 60,751 / 18,953
     - 60,733 / 18,953
   * - synthesized area (um²)
     - 21,688.3
     - 21,682.2
     - 21,692.0
   * - utilization at the floorplan
     - 55.80%
     - 55.78%
     - 55.81%
   * - floorplan timing repair
     - nothing to repair
     - nothing to repair
     - 9 endpoints at -33.3 ps (zero wire), 70 buffers taken out and 72 put in, area unchanged
   * - placement repair (design rules)
     - 176 resized, 91 buffers, +9 um²
     - +13 um²
     - 101 resized, 105 buffers, +10 um²
   * - cells placed (taps apart)
     - 66,273
     -
     - 66,578
   * - SLVT share after placement
     - 5.3%
     -
     - 6.2%
   * - placed setup WNS / TNS at SS
     - -47.3 / -664.0 ps, 48 endpoints (G2r)
     -
     - -6.4 / -6.4 ps, 1 endpoint

The 1.4.1 column of the last row is run S10's placement of the netlist
synthesized for 941.18 ps, timed at 833.33 ps (G2r); its other rows are
that build's own figures at 941.18 ps. The floorplan check reports the
utilization.

.. list-table:: G2 and G2r, failing setup endpoints by class
   :header-rows: 1

   * - Class
     - G2r endpoints, worst (ps)
     - G2 endpoints, worst (ps)
   * - half-cycle paths into the falling-edge SRAM input registers
     - 22, -37.2
     - 0
   * - GFP-F header chain
     - 6, -47.3
     - 0
   * - calendar and GMP
     - 18, -26.2
     - 0
   * - scheduler and output FIFO
     - 1, -3.3
     - 0
   * - ring registers (the 64-bit counter carry)
     - 1, -3.5
     - 0
   * - deskew
     - 0
     - 1, -6.4

G2's one failing path runs from lane 0's read pointer to the deskew's
marker error event: 11 cells (2 inverters), 750.2 ps of cells and 18.8 ps
of wire over 10.6 um, fanout 6, with x1 RVT cells at 100 to 127 ps slews.
The placement repairs design rules only, and timing repair comes with the
tree, so this path is a sizing case. G2r's worst paths show what synthesis
and the floorplan repair at the grade took away: the half-cycle paths from
the assembler's write register ``wr1[136]`` into bank 0's address, data
and enable registers (7 to 9 cells, 4 to 6 of them buffers, 37 to 72 ps of
wire over 123 to 154 um, fanouts 10 to 29), the header chain (21 to 27
cells, under 3 ps of wire), the GMP accumulator's add, compare and select
in u_slot (19 to 21 cells, 10 um), and the statistics counter carry
(26 cells over 40 um).

Room at the floorplan
~~~~~~~~~~~~~~~~~~~~~

At 56% of the 42,464.10 um² core the netlist may use 23,779.9 um². 1.4.1
uses 55.80% (23,695.0 um²), which leaves 84.9 um², about 230 scan flops.
The fold itself frees about 6 um² (55.78%, L16), because the two read
terms now share the read multiplexer, and G2's netlist for 833.33 ps takes
about 4 um² of the room (55.81%, 3.7 um² more synthesized area than
1.4.1). Synthesis for the grade therefore needs almost none of it, and
about 81 um² stay for step 2 (DR-G3).

Causes and proposed fixes
-------------------------

The grade is close. On the routed 1.4.1 layout three endpoints miss by
12.4 ps in all, and the folded sources placed at the grade miss at one
endpoint by 6.4 ps before any timing repair. No class needs RTL
retiming, and no fix below takes room at the floorplan. The delay
figures come from the kit's slow-corner Liberty at a middle load and slew:
an SLVT cell is about 19% faster than its LVT twin and an LVT cell about
24% faster than its RVT twin (AO21x1, XOR2x1, AND2x2), and an SLVT AND2x2
leaks 17 nW at TT against 1.7 nW in LVT.

.. list-table::
   :header-rows: 1

   * - Class (runs)
     - Cause, from the paths
     - Fix for step 2
     - Estimated gain
     - Cost
   * - GFP-F header chain (G1: 2, -8.8 ps; G2r: 6, -47.3 ps; G2: 0)
     - logic depth in one stage: 19 to 27 cells, wire under 6 ps, 8 to
       13 um; in G1 a launch leaf 36 ps behind the capture leaf and a net
       of fanout 46 after the first gate
     - the flow's timing repair after the tree at 833.33 ps: the five LVT
       cells of the worst path and the x1 RVT cells of the second to SLVT,
       and the fanout-46 net split
     - about 45 ps on the worst path (5 LVT cells, 247 ps), about 100 ps
       on the second, against 8.8 ps missing
     - no floorplan area; tens of SLVT cells, under 1 uW of leakage at TT
   * - per-tributary context loops (G1: 1, -1.3 ps)
     - the forward select drives the frame context through three inverter
       stages of fanout 13 into the tHEC CRC and the gap subtract; clock
       skew as above
     - sizing of the select's inverter tree and SLVT on it
     - 15 to 25 ps
     - a few sized cells
   * - deskew (G2: 1, -6.4 ps)
     - x1 RVT cells with 100 to 127 ps slews on an 11-cell path; the
       placement repairs design rules only
     - sizing in the tree stage's timing repair
     - over 20 ps (RVT to LVT alone gives about 24%)
     - a few sized cells
   * - half-cycle paths into the SRAM input registers (G2r: 22, -37.2 ps;
       G1: +13.2 ps; G2: 0)
     - distance: the assembler's write register drives bank 0's input
       registers 123 to 154 um away through buffer trees of fanout 10 to
       29, with 37 to 72 ps of wire, in half a period (about 260 ps of
       logic)
     - kept by synthesis and the floorplan repair at the grade, which
       rebuilt the nine worst buffer trees; if it binds again after the
       tree, place the write-select and bank decode near the channel
       mouths (the architecture's third lever), or duplicate the write
       register per bank pair
     - 30 to 50 ps from halving the distance
     - no area for placement; duplication costs 8 flops per bit copied,
       counted against the room at the floorplan
   * - calendar and GMP (G2r: 18, -26.2 ps; G1: +2.2 ps; G2: 0)
     - depth: the GMP accumulator's add, compare and select in u_slot, 19
       to 21 cells over 10 um
     - SLVT and sizing on the accumulator's carry path
     - 30 to 40 ps
     - no floorplan area
   * - scheduler and output FIFO (G2r: 1, -3.3 ps; G1: +21.7 ps), ring
       registers (G2r: 1, -3.5 ps)
     - mixed depth and wire (12 cells, 36 ps of wire over 17 um); the
       statistics counter's 64-bit carry (26 cells over 40 um)
     - sizing
     - over 10 ps
     - none
   * - ports at the scaled budgets, crossing bounds
     - none failing: +60.5 ps is the least slack of a port (out_ready), and
       +394.3 ps of a crossing
     - none; port registers stay out of useful skew (DR-G4)
     - -
     - -

Useful skew is the one lever that needs care. It would help the G1 paths,
whose launch leaves are late, but the core_clk skew at SS is 54.1 ps
against a target of 80 ps and the 606 core port registers must stay within
41.7 ps of the mean arrival, so the plan leaves the tree to the builder
and fixes the paths themselves. RTL retiming is held in reserve: one
retimed stage of the 128-bit word with channel and valid takes about
49 um², over half of the 81 um² left at the floorplan, and no class above
needs it. Such a stage would keep the throughput and add one core cycle
to the delivery latency. The locked bench judges the CHANNEL_ENABLE and
STATUS clear windows at the ports with bounds derived from the pipeline's
depth in core cycles (verification plan), so a stage ahead of the
assembler would move those bounds, and the bench and model would have to
be shown to accept it before it is chosen. Duplicating a register keeps
both latency and throughput.

The port class deserves a watch although it passes in G1: in S11's layout
at 1.0625 GHz the worst path of the block runs from out_ready into the
scheduler's output FIFO count with +46.0 ps, and at 833.33 ps its input
budget gives back only 54 ps of the 108 ps that the period loses. The fix
is the path's own (sizing and SLVT on the count's next-state logic, and
the capture register kept at the east edge), not skew, since the port
registers are held within 41.7 ps of the mean.

Baseline: make signoff at 1.0625 GHz
------------------------------------

S11 ran ``make signoff`` in a fresh clone of fbfa611 beside the lock
folder with an empty build folder (105 min 51 s, sharing the machine with
G1b, RD1 and S12). The flow built the folded sources from synthesis to the
hand-off views, and sign-off judged gfprx::

    PASS  slack        39 of 39 items passed, 1571 s
    PASS  gatesim      24 of 24 items passed, 5141 s
    PASS  mutants      2 of 2 items passed, 5719 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.046045, recorded as 0.067165 (within 0.0188)
    SIGNOFF FAIL gfprx (not signed off): 28 passed; failed: record

S12 ran the same in a fresh clone of 0fd1304, with ``make metal-eco-test``
among the own checks (91 min 6 s): the same verdict, ``SIGNOFF FAIL gfprx
(not signed off): 28 passed; failed: record``, the final DEF, netlist and
hold buffer report byte for byte S11's, the same two own checks failing,
and the metal-only fault tests passing on the 2.0 final database (68,670
nets outside the test table kept their wiring, and every fault case
failed as it must).

Every check passes but the record: the worst setup path, from out_ready
into the scheduler's output FIFO count, has +46.0 ps where release 1.4
recorded +67.2 ps, more than the 18.8 ps that the record allows. Of the
project's own checks, all pass but the hold buffer count and its fault
test, whose good case is this netlist (HC1). Both misses are listed in
``signoff/pending`` with their figures; the run was made without the
pending file, so its verdict is FAIL rather than OPEN.

.. list-table:: Baseline against release 1.4.1
   :header-rows: 1

   * - Figure
     - 1.4.1 (S10)
     - 2.0 sources at 1.0625 GHz (S11)
   * - setup, func SS / shift SS
     - +67.2 / +239.6 ps
     - +46.0 / +244.0 ps
   * - hold, SS / FF
     - +26.3 / +7.0 ps
     - +29.1 / +6.9 ps
   * - core_clk skew and insertion, SS / FF
     - 54.1, 280.0 / 30.4, 165.5 ps
     - 52.2, 264.7 / 28.7, 155.9 ps
   * - core port registers from their mean arrival, SS
     - within 47 ps
     - 8.2 ps
   * - lane window slack, setup and hold, SS
     - at least 183.4 and 208.8 ps
     - at least 168.6 and 210.7 ps
   * - SLVT share
     - 2.45%
     - 3.12%
   * - utilization at the floorplan / routed
     - 55.80% / 57.21%
     - 55.78% / 57.24%
   * - power on the workload at TT / standard cells
     - 58.28 / 32.21 mW
     - 57.95 / 31.88 mW
   * - functional hold buffers (at most 486)
     - 408
     - 605
   * - coverage, lines / branches
     - 99.88% / 99.68%
     - 99.88% / 99.68%, with the release 1.5 runs
   * - mutants, all / control
     - 86.7% / 80.0%
     - 86.7% / 75.0%
   * - scan chains
     - 13 chains
     - 13 chains with the bit 21 register, 14,574 shift cycles

The new worst path is a port path. At 833.33 ps its input budget shrinks by
54 ps with the period shrinking by 108 ps, so on this layout it would stand
near -8 ps: the port class joins the watch list of step 2 (Causes and
proposed fixes).

HC1: functional hold buffers of the folded sources
--------------------------------------------------

S11 lays out the folded sources at 1.0625 GHz, one register more than
1.4.1, and its final netlist holds 605 functional hold buffers against the
limit of 486 that release 1.3 set (1.4.1: 408), with 382 more on the scan
hops. ``scripts/hold_compare.py`` traced every functional buffer of both
final netlists to the flop pin it feeds and timed the worst FF hold path
to each:

.. list-table:: HC1, functional hold buffers by unit (after the tree / after global route / ECO)
   :header-rows: 1

   * - Unit
     - S10 (1.4.1)
     - S11 (2.0 sources)
     - Change
   * - u_gfp.u_chain
     - 26 (5/19/2)
     - 73 (6/67/0)
     - +47
   * - u_scheduler
     - 34 (8/25/1)
     - 78 (2/56/20)
     - +44
   * - u_gfp.u_frame
     - 18 (0/17/1)
     - 57 (9/48/0)
     - +39
   * - u_gfp.u_descramble
     - 19 (0/19/0)
     - 50 (1/49/0)
     - +31
   * - u_assembler
     - 16 (7/8/1)
     - 43 (0/28/15)
     - +27
   * - u_gfp.u_bytemap
     - 73 (15/58/0)
     - 46 (2/44/0)
     - -27
   * - every other unit
     - 222
     - 258
     - +36
   * - total
     - 408 (156/242/10)
     - 605 (131/425/49)
     - +197

::

    Worst FF hold path to each endpoint, medians in ps
                               gained                       lost
    figure          S10      S11   change      S10      S11   change
    skew           21.3     27.1     +6.4     26.1     20.5     -3.8
    credit         15.6      3.3     -9.0      5.0     16.4     +9.8
    bare           28.0     12.0    -17.3     11.2     24.4    +13.4
    same_leaf        62        0                 0       79
    S10: 16630 sinks, 576 buffers, depth 5:1477 6:15153
    S11: 16631 sinks, 520 buffers, depth 4:5277 5:11354
    flops moved from S10 to S11: 19061 flops, median 23.8 um, 90% within 60.0 um

The added register moved the placement (19,061 flops by 23.8 um at the
median), and the tree built on it is shallower, with 56 fewer buffers.
The 269 endpoints that gained buffers lost their common leaf with the
launching flop (62 shared one in S10, none in S11), so the
common-path credit of their hold paths fell by 9 ps and their skew rose by
6 ps, and global route's repair, on the wires it estimates, added 425
buffers where S10's added 242. The cause is the tree's topology, as in
release 1.4 (run S6), not a path that the fold added: the register file,
where the new register sits, has no functional hold buffer in either.
The miss is listed in ``signoff/pending``. Step 2 builds the 2.0 layout
again at 833.33 ps, and its tree and hold margin are part of that plan.

MT1: the metal-only scripts without a table
-------------------------------------------

The ECO scripts of release 1.5 are kept as ``flow/metal_eco*.tcl``, with
every target requiring ``ECO_TABLE``. On run S10's final database, with the
test table ``tests/cases/metal_eco_table.tcl`` (a spare inverter of group
g070 on the QN net of ``u_ring.u_regs.scratch[22]``, driving a new net into
a spare NAND2 of the same group):

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - ``metal-eco`` with ECO_TABLE empty or missing
     - at once
     - ``METAL ECO FAIL ECO_TABLE is empty`` / ``not found``
   * - ``metal-eco``
     - 10 s
     - 0 router markers, 0 DRC violations on the joined layout, 3 nets
       spliced
   * - ``metal-eco-layers``
     - 3 min 45 s
     - ``GDS LAYERS PASS: 39 layers compared, 4 changed as allowed``
   * - ``floorplan-check-metal-eco``
     - 30 s
     - ``spares/eco_table 2 used cells and 3 pins held``, FLOORPLAN PASS
   * - ``metal-eco-timing``
     - 47 s
     - 8 of 8 reports complete; an endpoint that matches no pin fails it
   * - ``metal-eco-test``
     - 8 min 8 s
     - 68,372 nets outside the table keep their wiring; the wiring check
       fails a copy with another net changed and one with a wire off M2
       and M3; a missing spare and an empty query stop the edit; the
       floorplan check passes the test ECO and fails its fault cases; the
       GDS comparison passes the start GDS and fails an added M4 shape and
       a renamed top cell

The test table's new load costs the scan hop from ``scratch[22]`` 14 ps of
setup, and no hold slack moves by more than 1 ps. Weak points: the route
stage itself does not fail on router markers (the splice's DRC count
does), the wiring comparison runs in the fault test and not in
``metal-eco`` itself, and the table has run on the 1.4.1 database only;
if the 2.0 router takes group g070's tie net above M3, the edit refuses
the table and another group must be chosen.
