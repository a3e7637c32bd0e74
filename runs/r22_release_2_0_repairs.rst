Release 2.0: GMP after a relock and the resets of the ring domain alone
=======================================================================

Three defects of the head at abf644e were seen at the ports: after a
multiframe relock in mid-multiframe GMP took stuff words as data on a
tributary whose Cm is below P_t, a reset of the ring domain alone lost the
next register access or repeated the last one, and the same reset with the
lane clocks running let packets out with wrong bytes. This record covers
the repairs, the runs that show each defect and its mend, the choices that
runs decided, and the layout of the repaired sources at 1.0625 GHz with its
sign-off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Outcome
   * - RL1
     - 23bddfa, first form with the request synchronizer cleared in the
       ring hold
     - ``scripts/lockstep_rtl.py`` against the RTL of abf644e, every run of
       the design bench and the extra benches
     - 6 of 31 runs differ: ring replies one ring_clk cycle late after a
       ring reset inside a hold, from two extra core_clk cycles of the
       cleared request synchronizer
   * - RL2
     - 23bddfa
     - the same, with the request synchronizer reset by the core reset
       alone
     - LOCKSTEP PASS, 31 runs, 5,489,840 cycles: the repair changes nothing
       in any earlier run
   * - RT1
     - f7659e9 on abf644e and on 23bddfa
     - relock_omfi, relock_frame, relock_marker
     - on abf644e all three fail on every channel (181, 73 and 66 lines of
       the byte check); with the repair all pass, also with seeds 2 to 7
       and at N_TRIB = 20
   * - RT2
     - 1a66e1f on abf644e and on 23bddfa
     - domain_ring, domain_lanes
     - on abf644e 6 and 66 errors; with the repair both pass. A probe at a
       stop with the read pointer at zero gave FRAME_LOSSES 1 (below)
   * - RA1
     - a trial on 1a66e1f, not committed
     - the lane waiting for the core's release, synchronized back, before
       its first write
     - reset, reset_hold and reset_counts fail: the first frame after a
       reset is not taken. Rejected
   * - RL3
     - 2378c76
     - ``make lockstep`` (against release 1.5's RTL at revision 2) and
       ``make lockstep-test``
     - LOCKSTEP PASS, 39 runs, 6,865,467 cycles, six of them differing as
       named; the fault test passes, its new case included
   * - RT3
     - 76e139c on 23bddfa's lane receiver and on 0e7bf24
     - domain_lanes_zero
     - fails at each of its three stops on 23bddfa's lane receiver
       (FRAME_LOSSES 1, 2, 3), passes at 0e7bf24
   * - P1
     - 0e7bf24
     - ``make place``, the crossing check on the placed database,
       ``make equivalence signoff-early floorplan-check scan-shift reset-x``
     - core_clk +32.5 ps at placement, 66,810 cells, SLVT 3.0%,
       utilization 55.82% at the floorplan; crossings 10 of 10,
       equivalence EQUIVALENT, early checks, floorplan check, scan shift
       and reset X pass
   * - S13
     - 038c1af, fresh clone, empty build folder
     - ``make views``, then ``signoff run signoff/gfprx.toml --only
       slack,clocks,electrical``
     - setup +47.5 ps at SS in func, hold +5.4 ps at FF; 390 functional
       hold buffers; core_clk insertion 212.7 ps, skew 30.2 ps
   * - S13e
     - S13 with the ECO setup margin of 27d221a
     - the same
     - ECO stage 361 nets; setup +60.2 ps, hold +6.0 ps; 468 functional
       hold buffers
   * - S14
     - 27d221a, the S13 clone pulled
     - the same
     - ECO stage read +48.4 ps before and +52.7 ps after on 132 nets;
       setup +60.0 ps, hold +6.9 ps; 372 functional hold buffers
   * - FN2
     - 27d221a
     - ``signoff run signoff/gfprx.toml --only
       lock,design,bench,coverage,mutants -j 8``
     - SIGNOFF PARTIAL, 5 passed: bench 20 of 20, throughput 100% (84,293
       cycles), lines 99.88%, branches 99.68%, mutants 86.7% and 80.0%
       control; 78 min on a machine shared with S15
   * - S15
     - 4e79506, fresh clone beside the lock folder, empty build folder
     - ``make signoff``
     - see Sign-off below
   * - CI16
     - 4e79506, clean clone, empty HOME
     - ``.ci/run`` (``make ci``)
     - passed in 61 min 53 s on a machine shared with S15 and EM1
       (bench 2,146 s, coverage 2,252 s, mutants 3,338 s)
   * - EM1
     - 67c4f5d
     - ``make enable-mutants``
     - ENABLE MUTANTS PASS: 241 mutants, 160 caught, 79 equivalent, 2 out
       of reach of a short run, 1,614 s
   * - G3
     - 4e79506 (make targets), S14's layout, which is S15's byte for byte
     - ``make grade-timing grade-classes GRADE_BUILD=S14_BUILD``
     - SIGNOFF PARTIAL gfprx_1200, 7 passed, open: slack. Setup func SS
       -37.9 ps, 49 endpoints, TNS -361.2 ps; hold +27.2 ps; ports pass
       (out_* +82.9 ps, out_ready +45.9 ps)

GMP after a relock
------------------

Cause: in gfprx_slot an accumulator advances only on slot words passed while
the multiframe is locked, and is cleared only at a multiframe start. The
words of the frames that pass while unlocked are not counted, so after a
relock in mid-multiframe the accumulator is off from (j x Cm) mod P_t by the
missed words, and the data/stuff decisions fall on the wrong words. A stuff
word taken as data and a data word dropped lie a few words apart, so the
packet keeps its length and its cHEC.

Mend (23bddfa): ``mf_phase`` is set by a multiframe start and cleared by any
loss of lock, and travels with each word through the three stage registers.
A word of a tributary whose Cm differs from its period passes only with the
phase known. The accumulator update is unchanged. The reference model
restarts such a tributary only at the next multiframe start after a relock,
so model/ stays as locked.

RT1 on abf644e, from relock_omfi::

    ERROR: 63804976: channel 0: good packet of 427 bytes at the port equals no frame sent after packet 486; nearest is packet 612 of 427 bytes, first wrong byte 36 (cb, sent 7b)
    ERROR: 65276700: channel 0: good packet of 200 bytes at the port equals no frame sent after packet 638; nearest is packet 639 of 200 bytes, first wrong byte 173 (c6, sent be)
    ERROR: 67334667: channel 1: good packet of 431 bytes at the port equals no frame sent after packet 492; nearest is packet 690 of 431 bytes, first wrong byte 106 (d5, sent ed)

The event is seen at 56.24 us, the multiframe relocks by 59.76 us and
multiframe 4 starts at 73.67 us; bad packets leave from about 63.8 to
76.9 us. With the repair the three runs match 353 to 518 good packets per
channel, 53 to 96 of them after the restart.

Resets of the ring domain alone
-------------------------------

Cause: the core saw the ring's and each lane's reset only as a level
through two core_clk flops, which a held core_clk never samples. The node
reset its request toggle to 0 while the core's acknowledge kept its value,
so after an odd number of accesses a request sent during the hold was
answered at once without an access, or, with core_clk running first, the
core repeated the last claimed packet. A lane restarted its write pointer
at 0 against the core's old read pointer, so the lane found "full" at the
wrong count and the core read stale and misplaced entries.

Mend (23bddfa, 0e7bf24): the core's view of each of the five resets is a
release synchronizer (gfprx_release_sync), cleared at once by that reset
and released two core_clk edges after it. While it shows the ring domain in
reset the core returns its acknowledge toggle to 0, ends an access in
progress and ignores the request toggle; the node raises a request only
while the acknowledge it sees equals its toggle (a new state, STEP), with
its acknowledge synchronizer running through its reset. A lane reset holds
the core's read pointer at zero. After its reset the lane writes once it
sees the read pointer at zero together with either ``hold_seen``, a core
flop set by each core_clk edge that finds the lane reset seen and not yet
released, or the core's release of it.

RT2 on abf644e::

    ERROR: 825332: write of SCRATCH after an odd number of accesses, in the node's first cycle: the reply left 219.332 ns before core_clk ran again, with no register access
    ERROR: 928000: SCRATCH after the write of SCRATCH ... reads 632f8d01, expected 9cd028fe
    ERROR: 52348000: STATUS reads 00001300 once core_clk runs again, expected alignment lost and the lanes in reset
    ERROR: 35296000: LANE_RESETS after stop 0 (000a) reads 00000000, expected 00000001
    ERROR: 35384000: OVERFLOWS after stop 0 (0009) reads 00000001, expected 00000000
    ERROR: 288010090: channel 1: packet 10029 of 151 bytes differs from the client frame at byte 142

Decided by runs:

* The request synchronizer stays cleared by the core reset alone (RL1,
  RL2). Cleared also while the core sees the ring in reset, it delayed the
  first access after a ring reset inside a hold by two core_clk cycles.
  Without it the synchronizer flushes in the same two edges as the release
  synchronizer, and the 31 earlier runs stay cycle for cycle.
* The lane does not wait for the core's release (RA1). A lane released
  while the core still leaves its own reset must take the first frame, and
  the core's release comes about 6 ns after the lane's.
* The lane does not start on the read pointer alone (RT2, RT3). The first
  form of 23bddfa did, and when the core's read pointer was at zero when
  core_clk stopped (one hold in 32), the lane wrote during the hold, its
  FIFO filled and overflowed, and after the lane reset's re-hunt the words
  followed a gap that ended in a frame loss. ``hold_seen`` marks that the
  core has clocked through the lane reset, which with core_clk running
  holds at the lane's release and after a hold only once core_clk runs.
  domain_lanes_zero holds core_clk at a read pointer of zero on every lane,
  with a frame start in the first 16 words after the release at three of
  its stops::

      ERROR: 36856000: FRAME_LOSSES after stop 0 (000b) reads 00000001, expected 00000000 under mask ffffffff
      ERROR: 84208000: FRAME_LOSSES after stop 2 (000b) reads 00000002, expected 00000001 under mask ffffffff
      ERROR: 123908000: FRAME_LOSSES after stop 4 (000b) reads 00000003, expected 00000002 under mask ffffffff

Sign-off's crossing check takes the lane and ring reset states into
core_clk under the reset scheme, as the clear of the release synchronizers
(its draft for the unlisted crossings proposed the same), and the core's
view of each lane reset back into the lane clock as a synchroniser (P1).
The scan swap and the floorplan check expect twenty flops without scan.

Layout at 1.0625 GHz
--------------------

S13 laid out the repaired sources of 038c1af from an empty build folder.
Every stage but synthesis and placement, which the tools had cached from P1,
ran anew. Sign-off's slack check passed, but its worst setup path::

    Startpoint: u_assembler.wr0[137]$_DFF_P_ (rising edge, core_clk)
    Endpoint: g_bank[1].u_bank.addr_q[6]$_DFF_N_ (falling edge, core_clk)
    ...  g_bank[1].u_bank._1094_/Y (AND3x2_ASAP7_75t_SL)  20.2 fF, slew 119 ps
    0.0475   slack (MET)

has +47.5 ps, below the +48.4 ps that sign-off's record allows (release
1.4's +67.2 ps less 18.8 ps), on the half-cycle paths into the bank address
registers. The ECO stage's own extraction read +43.1 ps there. The ECO stage
now counts setup under 55 ps as a miss and repairs it with that margin beside
the hold margin (27d221a). On S13's database that gave +60.2 ps at sign-off
(S13e), and on the layout of the final RTL +60.0 ps with hold +6.9 ps at FF
(S14). The functional hold buffer count is 372 on S14, against S11's 605
and the limit of 486; the tree and its hold repair were not compared with
S11's.

Sign-off
--------

S15 ran ``make signoff`` in a fresh clone of 4e79506 beside the lock folder
with an empty build folder.

The 1.2 GHz grade on the new layout
-----------------------------------

G3 timed S14's layout, which S15 rebuilt byte for byte (the final DEF's
sha256 5ef48a766171 in both), against gfprx_1200. The layout was made at
1.0625 GHz, so this measures the grade and closes nothing::

    Class                                             Count   Worst ps      TNS ps  Worst endpoint
    3 per-tributary context loops                         1       -1.4        -1.4  u_gfp.u_sync.g_context[1].position[15]$_DFF_P_/D
    4 GFP-F header chain                                 12      -23.8      -109.4  u_gfp.u_frame.out_gap[3]$_DFF_P_/D
    5 calendar and GMP                                   21       -6.5       -98.0  u_slot.cm_pending[114]$_SDFFE_PP0P_/D
    9 assembler                                           7       -9.4       -43.5  u_assembler.free_map[127]$_SDFFE_PP1P_/D
    9 ring registers                                      3       -9.0       -14.2  u_ring.u_regs.counters[94]$_DFF_P_/D
    9 statistics                                          5      -37.9       -94.8  u_stats.upper_wdata[63]$_DFF_P_/D
    Total                                                49                 -361.2

G1 on the routed 1.4.1 layout had 3 endpoints at -8.8 ps at most. Both
layouts were built and repaired for 941.18 ps; why more paths of the new
one fall short of 833.33 ps was not analysed, and the statistics,
assembler and ring register classes are new. Hold passes
(+27.2 ps at SS) and no port or crossing fails. The gfprx_1200 row in
signoff/pending gives G3's figures. The bench at 833.33 ps was not run
again on the repaired RTL (its run test=reset missed in G1b at abf644e).
The layout is S14's byte for byte (final DEF sha256 5ef48a766171). The run
took 147 min 32 s, beside FN2, G3 and a CI run. Sign-off judged gfprx::

    PASS  slack        42 of 42 items passed, 1953 s
    PASS  gatesim      24 of 24 items passed, 7696 s
    PASS  mutants      2 of 2 items passed, 8221 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 1325, recorded as 1273 (within 0.02)
            fail wire_length_um: 6.4223e+05, recorded as 6.2716e+05 (within 1.25e+04)
            fail pending/setup_slack_ns: nothing fails under the pending row gfprx:record:setup_slack_ns: remove the row
    SIGNOFF FAIL gfprx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +60.0 ps at SS in func and hold +5.1 ps at FF in shift (+6.9 ps in
func) now meet the record, which S11 missed on setup. The two figures that
fail moved with the repairs and the new layout: the repairs add
synchronizer flops from core_clk into each lane clock and make the lane
and ring reset states the asynchronous clear of the core's release
synchronizers, behind the crossing bounds, and the layout is a new run of
the flow with the ECO stage's setup repair. Neither was broken down
further. Both are listed in signoff/pending; the row of S11's setup miss
is gone. The verdict with that pending file was not run.

Own checks: every one passed but the enable mutant draw, which failed on
its own list: it held the reset term of the LANE_RESETS counter's clock
gate (u_ring.u_regs.g_counter[2]) as equivalent, since the lane reset
event reached the counter only in a cycle of the core's reset. The core's
view of a lane reset now falls at once with rst_n, two core_clk cycles
earlier, so the count lands ahead of the core's reset, and reset_lanes
catches the mutant::

    u_ring.u_regs.g_counter[2].u_gate   reset term removed   CAUGHT by reset_lanes: ERROR: 22020000: LANE_RESETS after every lane restarted (000a) reads 00000001, expected 00000000

The list entry is removed (67c4f5d), and run EM1 (``make enable-mutants``
on the same RTL and benches) passed: 241 mutants, 160 caught, 79
equivalent, 2 out of reach of a short run, 1,614 s. The hold buffer count passes (372
functional against 486), with its fault test; the lockstep passes with 39
runs, six differing as named; the clock report, timing models, floorplan
check, scan shift (13 chains, 14,567 shift cycles), reset X, cut count,
alignment fault cases, size bench, grade design check, power breakdown,
spare table and early power count pass.

.. list-table:: Against the step 1 baseline
   :header-rows: 1

   * - Figure
     - S11 (fbfa611)
     - S15 (4e79506)
   * - setup, func SS / shift SS
     - +46.0 / +244.0 ps
     - +60.0 / +228.3 ps
   * - hold, FF / SS
     - +6.9 (shift) / +29.1 ps
     - +5.1 (shift), +6.9 (func) / +27.2 ps
   * - core_clk skew and insertion, SS (clock report)
     - 52.2, 264.7 ps
     - 55.8, 282.4 ps
   * - functional hold buffers
     - 605
     - 372
   * - SLVT share
     - 3.12%
     - 2.58%
   * - cells synthesized / placed
     - 60,739 / 68,075
     - 60,960 / 67,931
   * - utilization, floorplan / routed
     - 55.78% / 57.24%
     - 55.82% / 57.24%
   * - power, block / standard cells
     - 57.95 / 31.88 mW
     - 58.23 / 32.15 mW
   * - IR drop VDD / VSS
     - 0.32% / 0.44%
     - 0.34% / 0.44%
   * - mutants, all / control
     - 86.7% / 75.0%
     - 90.0% / 80.0%

