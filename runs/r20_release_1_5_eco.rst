Release 1.5: metal-only ECO
===========================

Release 1.5 adds the sticky alignment-lost bit (STATUS bit 21) and the
revision field (CONFIG bits 11:8 = 1) to the routed 1.4.1 database with the
spare cells of 1.4 (architecture, Release 1.5). This record covers the
ECO stage as a flow step on the 1.4.1 final database, its routing on M2 and
M3, the timing of the new paths, the mask comparison and the sign-off runs
of both levels (E3 to E18 in the working build, then S10 and R11 in fresh
clones). The runs of the patched bench are in the verification plan
(Release 1.5).

The start is the 1.4.1 final database, DEF and GDS (the layout of run S6),
copied into ``build/start141``. Every run below used
``make eco2 eco2-gds eco2-layers eco2-timing ECO_START=build/start141`` or
its scripts at the state of that run, on 4 threads.

The change
----------

The bit is one spare flop on core_clk. Its next state is
``rst_n & (rehunt | (lost & !clear))``, so a re-hunt in the cycle of a
clearing write leaves the bit set (design review, DR-M4). ``rehunt`` is
the registered marker or overflow event that increments MARKER_ERRORS or
OVERFLOWS, and ``clear`` is a write in the ACCESS state with STATUS
selected and write data bit 21 set. Both read terms join the OR trees of
read data bits 21 and 8 ahead of the COUNT select, so they need no COUNT
term of their own, and the read data registers keep their input nets.

The functional nets, found by query in ``flow/eco2_table.tcl``:

.. list-table::
   :header-rows: 1

   * - Function
     - Net
     - Driver, place (um)
   * - marker event, inverted
     - u_ring._0419_
     - QN of u_ring.u_regs.event_q[0], 34.6 42.1
   * - overflow event, inverted
     - u_ring._0420_
     - QN of u_ring.u_regs.event_q[1], 32.6 44.3
   * - core reset, inverted
     - net4472
     - BUFx4 of the reset tree, 77.9 31.3, a load 1.4 um from g065
   * - state is ACCESS
     - u_ring._0775_
     - AND2x2 u_ring._2623_, 103.7 16.5
   * - access is a write
     - u_ring._0650_
     - inverter on u_ring.u_regs.access_write, 93.1 23.5
   * - write data bit 21, inverted
     - u_ring._0390_
     - QN of u_ring.u_regs.access_wdata[21], 95.2 13.5
   * - address bit 2, inverted
     - u_ring._0403_
     - QN of u_ring.u_regs.access_addr[2], 92.4 21.3
   * - address 0003 (STATUS)
     - net2288
     - BUFx3 behind AND3x1 u_ring._3222_, 69.8 25.4
   * - address 0001 or 000D (CONFIG, DISCARDS)
     - net2619
     - BUFx4 behind AND3x1 u_ring._3186_, 53.5 31.3
   * - read data bit 21, an OR input
     - u_ring._1862_
     - AO332x1 u_ring._3718_ 63.6 23.8, into OR4 u_ring._3974_ B
   * - read data bit 8, an OR input
     - u_ring._1373_
     - AO332x1 u_ring._3229_ 89.6 21.1, into OR5 u_ring._4019_ C

The netlist has no decode of CONFIG alone, so bit 8 takes
``net2619 & !addr[2]``. The read data registers sit at 96.3 15.9
(bit 21) and 92.1 20.0 (bit 8).

The spare cells, in the three groups nearest the register file whose tie
nets stay on M1 to M3:

.. list-table::
   :header-rows: 1

   * - Group, place (um)
     - Cells used
   * - g056, 30.0 48.6
     - nand2_1 (re-hunt)
   * - g065, 68.9 30.0
     - flop_1, aoi22_1 (kept), oai21_1 and inv_1 (next state), inv_2,
       ao22_1 (read bit 21)
   * - g070, 88.4 30.0
     - nand2_1 and nor2_1 (STATUS write with bit 21), ao22_1 (read bit 8)

Ten gates and one flop, 24 nets: 10 new, 2 OR inputs and 3 tie nets routed
whole, and 9 functional nets that keep their wiring and gain a branch.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - E3
     - first scratch session: every other net given special wiring of its
       own shapes, its regular wiring left in place
     - 774,911 cut-short markers on V1 to V6, one at every via: the router
       reads a special net's regular wiring as well as its special wiring
   * - E4
     - regular wiring detached for the routing and attached after, in the
       same session
     - the branched net u_ring._0420_ came back with its branch twice and
       without its old wiring, since the router's new wire took the
       detached wire's place. Dropped
   * - E5
     - scratch copy with the regular wiring removed, wiring carried over as
       wire codes into the patched database; read terms at the data
       registers, gated by COUNT; every tapped net routed whole on M2 and
       M3, so only nets without wiring above M3 could be tapped
     - routed, 0 markers; setup at SS -74.5 ps at ack_rdata[8] and
       -71.6 ps at ack_rdata[21]: the CONFIG decode AND3x1 u_ring._3186_
       drove a 54 um new wire (14.5 fF, 231 ps slew)
   * - E6
     - read terms moved into the OR trees; tapped nets still routed whole
     - worst setup back to +59.9 ps at SS, but 931 endpoints lost over 1 ps;
       ack_rdata[1] from +176.7 to +101.7 ps (STATUS decode AND3x1 from 0.6
       to 5.2 fF), scratch[14] -42 ps, the reset tree root -26 ps
   * - E7
     - every tapped net keeps its wiring and gains a branch from its pin
       nearest the new loads; buffered decodes and a reset tree branch
       tapped; three groups
     - 24 nets routed, 254 um of wire (M2 137, M3 117) and 315 vias, no
       marker but 22 between a branch and its own old wiring; check_drc on
       the joined layout 0; the timing below. ``make eco2`` at 52bc0e1
       rebuilt its DEF and netlist bit for bit in 11 s
   * - E8
     - ``signoff run --only frozen,routing`` on E7, with a trial
       configuration in the build folder whose [frozen] table starts from
       the 1.4.1 DEF
     - routing PASS (0 rules, 0 opens, 0 shorts); frozen FAIL on layer/M1
       alone; figures below
   * - E9
     - ``make eco2-layers`` on the E7 GDS against the 1.4.1 GDS, 3 min 47 s
     - GDS LAYERS PASS: 39 layers, only 20/0 M2, 21/0 V1, 25/0 V2 and
       30/0 M3 differ
   * - E10
     - ``signoff run --only routing`` on the 1.4.1 DEF, for the figures
       before
     - routing PASS, figures as S6
   * - E11
     - whole ``signoff run signoff/gfprx_eco2.toml`` on E7 with the patched
       copy synthesized alone (61,011 cells, 18,953 registers, one more
       than the base); stopped after 26 min, when the ECO database it read
       was rebuilt under it
     - lock, size, structure, design, crossings, lvs, grid, placement,
       coverage and bench PASS; equiv FAIL on ack_rdata[21] and
       ack_rdata[8]; frozen FAIL on layer/M1 alone
   * - E12
     - the RTL patch joins the read terms to the register read value only,
       as the ECO does; ``--only equiv``
     - ack_rdata[21] now equal; ack_rdata[8] still differs. Tracing
       net2619 showed that it decodes 000D (DISCARDS) alone, not 0001 or
       000D, so the ECO's bit 8 term was never true
   * - E13
     - bit 8 from the page decode net2201, the offset decode net2203 and
       the low nibble decode u_ring._1058_ (0001), through a spare NAND2
       and inverter of group g070
     - check_drc on the joined layout: 2 shorts on the branches of
       net2201 and net2203. The stage stops
   * - E14
     - the same with the NAND2 and inverter of group g056
     - 3 end-of-line markers between the net2201 branch and u_ring._0479_
   * - E15
     - group g070, the page decode tapped at u_ring._0578_, the AND4 ahead
       of the buffer of net2201
     - 1 short on the net2203 branch
   * - E16
     - group g056 with u_ring._0578_ (the committed table): 27 nets
     - 0 markers on the joined layout; ``--only equiv,frozen,structure``:
       equiv and structure PASS, frozen FAIL on layer/M1 alone (27 new
       VIA12); ``make eco2-layers`` GDS LAYERS PASS, only V1, M2, V2 and
       M3 differ; ``make eco2-bench`` 32 of 32 runs pass;
       ``make eco2-fault-test`` 10 of 10 caught
   * - E17
     - ``make eco2-timing``, ``floorplan-check-eco2`` and ``eco2-spares``
       on E16
     - worst setup and hold unchanged (func SS +59.9 ps, FF hold +7.2 ps;
       shift SS +231.8 ps); new flop D setup +418.8 ps SS, hold +39.6 ps
       FF; ack_rdata[8] setup at SS +136.0 to +125.5 ps; 189 endpoints at
       SS lost over 1 ps of setup, none hold. FLOORPLAN PASS with 12 used
       cells and 41 pins held to the table and 108 unchained spare flops;
       over unused spares the core's farthest cell is 20.93 um from an AO22
       (a note, not held to the 15 um bar of the base placement).
       ``make scan-shift-eco2 reset-x-eco2``: SCAN SHIFT PASS, 13 chains
       and 14,574 shift cycles as in 1.4.1; RESET X PASS. The views
       (``make eco2-views``) were last written on E7's table
   * - E18
     - whole ``signoff run signoff/gfprx_eco2.toml -j 8`` on E16 (state of
       commit 675107f), 54 min 58 s, without --record
     - 28 passed; frozen OPEN (layer/M1 alone, the 'tool:' row); record
       ERROR, since runs/signoff.csv has no row for gfprx_eco2 until a run
       with --record; SIGNOFF FAIL for that reason alone. equiv, rtl,
       gatesim (24), bench, coverage, mutants (86.7%, control 75.0%), drc,
       lvs, routing, slack, corners, clocks, power and ir pass; setup
       +67.2 ps, hold +7.0 ps, 58.28 mW (26.07 in the macros), IR 0.44%,
       27 nets rerouted, no cell added or moved, as 1.4.1 to the figure

Routing
-------

The router honours special wiring: in E3 to E7 no net outside the table
changed, and E8 counts 24 nets rerouted, exactly the table. Holding the
other nets costs nothing measurable, since converting all 68,360 of them
takes under a second and the detailed route of the 24 nets 5 s.

Sign-off's routing figures put the ECO at 232 um and 194 vias more than
1.4.1 (table below), a little under the router's 254 um and 315 vias,
since the nets routed whole lost their old wiring.

Two things decide whether a net fits:

* A net that loses a pin (the OR inputs and the tie nets) must be routed
  whole, so its old wiring must stay on M1 to M3. Eleven of the 18 groups
  round the register file have a tie net with M4 wiring (g009, g010, g054,
  g059, g060, g061, g066, g069, g071, g074, g076), which rules them out.
  The stage stops on such a net and names the pin, and its cells must move
  to another group.
* A net that only gains loads keeps its old wiring. The scratch copy holds
  that wiring on a separate special net and routes a branch from the old
  pin nearest the new loads. The router then reports the branch against
  its own old wiring at that pin (22 markers in E7), which are no fault
  once both are one net. check_drc on the joined layout and sign-off's
  routing check both find 0.

Timing
------

From ``make eco2-timing`` on E7, one session per mode and corner with the
flow's own extraction (not sign-off's), against the 1.4.1 database read
the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1
     - 1.5 (E7)
   * - Worst setup, func SS / FF
     - +59.9 / +214.7 ps
     - +59.9 / +214.7 ps
   * - Worst setup, shift SS / FF
     - +231.8 / +354.2 ps
     - +231.8 / +354.1 ps
   * - Worst hold, both modes, SS / FF
     - +26.9 / +7.2 ps
     - +26.9 / +7.2 ps
   * - Alignment-lost flop D, setup SS / FF
     - none
     - +419.9 / +666.6 ps
   * - Alignment-lost flop D, hold SS / FF
     - none
     - +86.9 / +39.6 ps
   * - ack_rdata[21] D, setup SS / FF
     - +155.4 / +521.2 ps
     - +146.5 / +517.4 ps
   * - ack_rdata[8] D, setup SS / FF
     - +136.0 / +521.9 ps
     - +135.9 / +518.8 ps
   * - OR input of bit 21 / bit 8, setup SS
     - +316.6 / +283.3 ps
     - +237.8 / +207.8 ps
   * - OR input of bit 21 / bit 8, hold FF
     - n/a
     - +78.2 / +94.0 ps
   * - Endpoints over 1 ps worse, setup SS / FF
     - n/a
     - 128 / 116 of 39,156
   * - Endpoints over 1 ps worse, hold SS / FF
     - n/a
     - 0 / 0

The largest setup losses at SS are a scan input behind the write data
register (+819.5 to +774.5 ps) and ack_rdata[1] through the STATUS select
(+176.7 to +147.6 ps). No hold repair is needed, so no spare buffer is in
the paths.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (E10)
     - 1.5 (E7, E8, E9)
   * - Cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - Nets rerouted
     - n/a
     - 24 (the table)
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Wire length, signal nets
     - 627,158.3 um
     - 627,390.4 um
   * - Wire length on M2 / M3
     - 87,805.9 / 180,215.0 um
     - 87,928.1 / 180,324.9 um
   * - Vias
     - 775,084
     - 775,278
   * - Masks that differ
     - n/a
     - V1, M2, V2, M3
   * - Spare cells and tie nets with dont_touch after the edit
     - 1,417 and 109
     - 1,417 and 109

Sign-off's frozen check, from E8::

  FAIL  frozen       12 of 13 items passed, 151 s
          fail layer/M1: 24 changes: eco2_access_write_n (VIA12 new at 88.857 30.321), ...
  PASS  routing      6 of 6 items passed, 406 s

base_layers, pins, pin_order, outline and the layers M4 to M7 and V3 to V6
pass. The M1 item counts each new VIA12, whose bottom enclosure is on M1,
as a change of that layer. Every connection to a cell pin needs one, so a
[frozen] table that names M1 cannot pass for any metal-only change here,
while the M1 mask is unchanged (E9: the merged M1 geometry is identical).
The plan's [frozen] layers need a change, to M4 to M7 and V3 to V6 with
M1 shown unchanged by the mask comparison, and that goes back to review
with rows DR-M1 and DR-M6.

The [frozen] table of signoff/gfprx_eco2.toml names M1 as the release
asks. Up to E18 the M1 item stood open in signoff/pending with a 'tool:'
reason. Run FX1 tried it again with the same sign-off version (1.6d) and
got the same 27 changes. The frozen table's ``except`` list, which the
sign-off help gives for a fix or an ECO, names the changes that a run may
make: FX2 named the table's 27 nets there, with the reason in the
configuration, and the M1 item then passed with a note that the list
allows 27 changes, while an item of its own fails any name that matches no
change. The pending row is gone. The list covers those nets only, so an M1
change on any other net still fails, and ``make eco2-layers`` shows that
the merged M1 mask of the 27 nets' cells is unchanged.

The bit 8 term of E7 rested on a decode net whose function was read from
its name in the table's comment, not traced. E12 found it by sign-off's
equivalence, which no other check would have: the locked bench masks the
new CONFIG bits, and the release 1.5 runs do not run on the ECO netlist.
The table now names each decode by the registers it reads.

Closing runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - FX1
     - ``signoff run signoff/gfprx_eco2.toml --only frozen`` on E16 with the
       pending row, sign-off 1.6d, 1 min 37 s
     - OPEN: layer/M1, the same 27 VIA12 changes; 12 of 13 items pass
   * - FX2
     - the same with the table's 27 nets under ``frozen.except``, 1 min 34 s
     - PASS, 14 of 14 items, M1 among them; note ``layer/M1: frozen.except
       allows 27 changes``; item listed: 0 names that match no change
   * - NL1
     - ``make eco2-hold-buffers`` on E16, the hold buffer check on the ECO
       netlist
     - HOLD BUFFERS FAIL on barred masters: the spliced database's netlist
       held 110,210 fill, 78,281 decap and 6,687 tap instances, which
       1.4.1's final netlist leaves out (the FILLERxp5 masters match a
       barred pattern). The splice now writes the netlist without cells
       that have no signal pin (commit e993903); the DEF and database are
       unchanged, and the netlist has 1.4.1's masters and counts.
       HOLD BUFFERS PASS 790 buffers classed
   * - S10
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
       e993903 beside the lock folder, empty build folder, 100 min 37 s
     - SIGNOFF PASS gfprx: 28 passed; SIGNOFF PASS gfprx_eco2: 29 passed;
       every own check of both levels passed. gfprx_eco2's 16 figures
       written to runs/signoff.csv for the first time, gfprx's written again
       unchanged
   * - R11
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
       50ad589 beside the lock folder, empty build folder, 101 min 47 s on
       a machine shared with CI
     - SIGNOFF PASS gfprx: 29 passed; SIGNOFF PASS gfprx_eco2: 30 passed
       (lock and record compared at both, 18 of 18 figures each); every
       own check of both levels passed; layouts and reports of S10 byte
       for byte

Sign-off run S10
----------------

S10 is the first run in which ``make signoff`` builds and signs off both
levels, gfprx and gfprx_eco2 side by side, and runs the project's own
checks on both final netlists beside them. It rebuilt the 1.4.1 layout of
S8 bit for bit (final DEF and netlist; lane report, hold buffer count,
power breakdown, spare table and early power count byte for byte), and the
ECO's DEF equals E16's. The end of each level's output::

   PASS  frozen       14 of 14 items passed, 291 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gfprx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gfprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the ECO level, from the same log::

   BENCH SWEEP 32 of 32 runs passed, 0 not started
   BENCH SWEEP 0 of 6 runs passed, 0 not started          (the new runs on the 1.4.1 RTL)
   ALIGNMENT FAULT PASS all 10 cases caught
   GDS LAYERS PASS: 39 layers compared, 4 changed as allowed (20/0 21/0 25/0 30/0), 0 changed outside V1 M2 V2 M3 (none)
   PASS  spares/eco_table  12 used cells and 41 pins held to eco2_table.tcl, 12 of 12 functional nets found, 12 new nets; 0 faults
   FLOORPLAN PASS
   SCAN SHIFT PASS: 13 chains, 14574 shift cycles
   RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset
   HOLD BUFFERS PASS 790 buffers classed
   MODEL CHECK PASS func/slow    (and func/fast, shift/slow, shift/fast)
   CLOCK REPORT PASS             (SS and FF)

The floorplan check's fault cases on the ECO database (a used input back
on its tie net, an unused spare joined to a new net) failed as they must.
The clock and lane report of the ECO's layout equals 1.4.1's at SS and FF
line for line but for the names of its inputs, and the abstract LEF of the
1.5 views equals 1.4.1's byte for byte.

Release run R11
~~~~~~~~~~~~~~~

R11 ran the release bars on commit 50ad589, which holds S10's record rows
and the same sources as S10. Its final DEF, ECO DEF and ECO netlist, the
lane reports of both levels, the hold buffer count, power breakdown, spare
table, GDS layer comparison and 1.5 spare list equal S10's byte for byte.
From its output::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gfprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gfprx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5 is signed off by S10 and R11. To rebuild it:
``git checkout 50ad589 && make signoff SIGNOFF_ARGS=--release``.

Before and after
~~~~~~~~~~~~~~~~

Sign-off's figures of S10 at both levels (TT power on the workload,
parasitics extracted from each layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (gfprx, S10)
     - 1.5 (gfprx_eco2, S10)
   * - Setup, func SS / TT / FF
     - +67.2 / +170.8 / +215.3 ps
     - +67.2 / +170.8 / +215.3 ps
   * - Setup, shift SS / TT / FF
     - +239.6 / +313.4 / +355.3 ps
     - +239.6 / +312.5 / +355.3 ps
   * - Hold, func SS / TT / FF
     - +26.3 / +14.6 / +7.0 ps
     - +26.3 / +14.6 / +7.0 ps
   * - Hold, shift SS / TT / FF
     - +26.3 / +14.6 / +7.0 ps
     - +26.3 / +14.6 / +7.0 ps
   * - Recovery, func SS
     - +283.9 ps
     - +283.9 ps
   * - New flop D, setup SS / hold FF (make eco2-timing)
     - none
     - +418.8 / +39.6 ps
   * - ack_rdata[21] / [8] D, setup SS (make eco2-timing)
     - +155.4 / +136.0 ps
     - +149.7 / +125.5 ps
   * - core_clk insertion and skew, SS / FF
     - 280.0 and 54.1 / 165.5 and 30.4 ps
     - the same
   * - Lane window slack, setup / hold (worst of SS and FF)
     - 183.4 / 208.3 ps
     - the same
   * - Timed endpoints
     - 79,033
     - 79,035
   * - Spare cells used
     - none
     - 12 of 1,417 (groups g056, g065, g070)
   * - Nets rerouted
     - n/a
     - 27 (the table), on M2 and M3
   * - Cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - Masks that differ
     - n/a
     - V1, M2, V2, M3
   * - Wire length, signal nets
     - 627,160 um
     - 627,568 um
   * - Power on the workload at TT, block / standard cells
     - 58.28 / 32.21 mW
     - 58.28 / 32.21 mW
   * - IR drop, VDD / VSS
     - 0.32% / 0.44%
     - 0.32% / 0.44%
   * - Synthesized cells (reference netlist)
     - 60,740
     - 60,665 (the patched copy alone)
   * - Lines, branches
     - 99.88%, 99.68%
     - 99.88%, 99.68%
   * - Mutants, all / control
     - 86.7% / 80.0%
     - 86.7% / 75.0%

The worst paths of every mode and corner are the same paths as 1.4.1's.
At TT three worst figures move by under 1 ps on unchanged paths (shift
setup from scan_in[1] into a bank's write data register, -0.9 ps; func
recovery -0.9 ps; func output setup +0.9 ps), while SS and FF read the
same; the cause was not traced. The new and read paths' slacks come from
``make eco2-timing`` in S10, with the flow's own extraction.
The ECO level's mutant draw is its own (the patched copy), with the
survivors given in the verification plan (Release 1.5).

Not checked
-----------

* The release 1.5 runs on the ECO's routed netlist: sign-off's gatesim runs
  the locked bench on it (24 of 24 items in S10), not the extra benches.
* The distance over unused spares after the ECO, 20.93 um in the core, is
  a note and not held to the base placement's 15 um bar.
