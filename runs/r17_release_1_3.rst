Release 1.3: power recovery by clock gates
==========================================

Release 1.2 drew 103.7 mW at TT on the workload run (S4), 65.3 mW of it in
the SRAM macros, whose Liberty power is charged on every clock edge, and
17.6 mW at the register clock pins. Release 1.3 gates each macro clock pin
by its access and 66 register groups (3,959 flops) by their load condition,
at the same function, ports and outline (gfprx specification, Clock gates
and wrappers). Figures come from run S5 unless named otherwise.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - A1
     - banks, register files and scheduler gated; flow to GDS, sign-off
       power, slack and clocks only
     - 60.2 mW, standard cells 34.2 mW; setup +66 ps, hold +4.8 ps
   * - first netlist
     - ``make power-estimate`` on the first whole 1.3 netlist, before
       layout
     - predicted 57.7 mW, standard cells 31.6 mW
   * - A2
     - whole 1.3 RTL, core_clk skew bound 60 ps, full sign-off
     - FAIL rtl (the scheduler's gated queue arrays read as memories),
       otherwise 27 passed; 58.3 mW; 698 functional hold buffers
   * - V1 to V4
     - skew bound 25, 25 with no skew on purpose, 60 with none, 40;
       judged at global route
     - functional hold buffers 803, 803, 323, 326
   * - S5
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 0959f1e,
       empty build folder, 60 min 42 s
     - SIGNOFF PASS gfprx, 27 passed (lock, frozen, antenna, rebuilt,
       levels, faults, record not applicable); every own check passing
   * - R4
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 9151b39
       under /var/cache (no lock folder beside it), empty build folder,
       69 min 46 s
     - SIGNOFF PASS gfprx, 28 passed (lock not applicable), every figure
       equal to S5's; then LOCKSTEP FAIL: the four runs of the extra bench
       were started under the design bench's top and did not elaborate.
       make signoff failed
   * - EM1
     - ``make enable-mutants`` at 9151b39
     - 410 entries (each copy once per bench top), 188 caught, 122
       equivalent, 100 survived
   * - EM2
     - the draw named by the copy below the bench's top, with reset,
       event counter, size and join queue runs added
     - 241 mutants, 146 caught, 79 equivalent, 2 out of reach, 14 survived
   * - EM3
     - ``make enable-mutants`` at 6fe9831, 1,202 s
     - 157 caught, 80 equivalent, 2 out of reach, 2 survived (ENABLE
       MUTANTS FAIL)
   * - R6
     - ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 9f4b769
       beside the lock folder, empty build folder
     - SIGNOFF PASS gfprx, 29 passed (lock compared; frozen, antenna,
       rebuilt, levels, faults not applicable), 66 min 26 s; the same
       layout and figures as S5 bit for bit, branch coverage 99.68% after
       the exclusion; every own check passing, the lockstep's 24 runs
       included

R4 built the same layout bit for bit: every recorded figure equalled
S5's, and the record check passed. Its own checks then stopped at the
lockstep, which had taken the design bench's top for every run since the
extra bench for the gated logic, whose top differs, was added (51823ee);
S5 had run before that. Commit 6c4bd1d gives each run its bench's top. EM1
to EM3 are recorded in the verification plan, Release 1.3. A release run
of 6fe9831 was stopped before its sign-off ended, when the coverage
exclusion of 69da665 changed the configuration; R6 is the run of the
commit after it.

Excerpt of R6's sign-off output (check, verdict, items, seconds from the
start of the sign-off), and its goals from report.json:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  crossings    9 of 9 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  coverage     4 of 4 items passed, 343 s
    PASS  bench        20 of 20 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 605 s
    PASS  electrical   13 of 13 items passed, 643 s
    PASS  parasitics   3 of 3 items passed, 645 s
    PASS  slack        39 of 39 items passed, 648 s
    PASS  corners      11 of 11 items passed, 648 s
    PASS  macros       15 of 15 items passed, 699 s
    PASS  exceptions   3 of 3 items passed, 1687 s
    PASS  clocks       40 of 40 items passed, 1688 s
    PASS  constrained  19 of 19 items passed, 1688 s
    PASS  sdc          25 of 25 items passed, 1688 s
    PASS  power        8 of 8 items passed, 1778 s
    PASS  routing      6 of 6 items passed, 2092 s
    PASS  ir           2 of 2 items passed, 2165 s
    PASS  gatesim      24 of 24 items passed, 2435 s
    PASS  drc          3 of 3 items passed, 2477 s
    PASS  mutants      2 of 2 items passed, 2707 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gfprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

      goals: bench_throughput_pct 100 (at least 100); die_area_um2 44301 (at most 44302);
             ir_drop_pct 0.43957 (at most 1); power_mw 57.992 (at most 72.6);
             cell_power_mw 31.921 (at most 34.6)

The own checks of the same make signoff ended in MODEL CHECK PASS (four
views, worst difference under 1 ps), CLOCK REPORT PASS (SS and FF), SCAN
SHIFT PASS (13 chains, 14,574 shift cycles), RESET X PASS, HOLD BUFFERS
PASS (646 classed: 319 scan, 326 functional, 1 port), POWER BREAKDOWN PASS,
POWER ESTIMATE DONE (57.7 and 31.6 mW on the synthesized netlist),
LOCKSTEP PASS (24 runs, 4,359,778 cycles) and each fault test's PASS.

A2 failed sign-off's rtl check because arrays written under one gated clock
per entry read as memories in its RTL reader. Each entry is now a register
of its own. A2's layout also doubled the functional hold buffers: at FF the
framer's gated contexts lagged the free registers that feed them. At global
route the count swung with the skew bound (V1 to V4), and 40 ps gave the
fewest on the final netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (S4)
     - 1.3 (S5)
   * - setup func SS / TT / FF (ps)
     - +53.2 / +173.5 / +212.7
     - +37.6 / +157.8 / +213.8
   * - setup shift SS (ps)
     - +184.7
     - +255.6
   * - hold worst (ps)
     - +5.4 shift FF
     - +3.7 shift FF (func FF +5.6)
   * - hold buffers (scan / functional / shared / port)
     - 747 (259 / 486 / 2 / 0)
     - 646 (319 / 326 / 0 / 1)
   * - cells of barred masters (HB delay cells)
     - 67
     - 0
   * - core_clk skew / insertion SS (ps)
     - 27.0 / 235.4
     - 46.1 / 270.2
   * - core_clk skew / insertion FF (ps)
     - 26.4 / 145.8
     - 33.3 / 161.3
   * - clock slew TT (ps)
     - 51.7
     - 55.1
   * - lane window slack setup / hold (ps)
     - >= 174.1 / 201.9
     - >= 183.4 / 205.5
   * - synthesized cells
     - 63,110
     - 60,740
   * - cell area (um2)
     - 11,882
     - 11,628
   * - utilization at the floorplan
     - 56.03%
     - 55.46%
   * - wire length (um)
     - 665,301
     - 626,342
   * - IR drop
     - 0.69% VDD, 0.93% VSS
     - 0.44% worst
   * - power (mW)
     - 103.73
     - 57.99
   * - standard-cell power (mW)
     - 38.40
     - 31.92

Power by kind
-------------

From ``make power-breakdown`` on S5, TT, workload (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.2
     - 1.3
   * - 8 fakeram_256x128
     - 38.35
     - 17.52
   * - 2 + 2 register files
     - 26.99
     - 8.55
   * - core_clk tree, buffers
     - 7.79
     - 6.06
   * - core_clk clock gates
     - 0.08
     - 0.23
   * - register clock pins (gated / free)
     - 17.60
     - 0.67 / 12.06
   * - register data and leakage
     - 5.54
     - 5.66
   * - logic (synthesized / flow-added)
     - 5.36 / 1.50
     - 5.39 / 1.35
   * - lane and ring clocks
     - 0.40
     - 0.40
   * - hold buffers
     - 0.12
     - 0.10

By unit, the banks fell from 43.7 to 21.3 mW, the statistics from 15.2 to
7.2, the page link and descriptor files from 6.9 each to 1.2 and 1.3, the
slot from 4.2 to 3.4, the scheduler from 3.1 to 1.3. 9,379 registers are now
behind a gate. The statistics register files stay open 37.5% of cycles,
since the sweeper reads 24 of 64 entries without pause. The breakdown's
gate table gives each gate's enable duty.

What was left out or is open
----------------------------

* The equivalence tool cannot prove 1.3 equal to 1.2: the 16 macro clock
  pins are compared points and now carry gated clocks (NOT-EQUIVALENT on
  those 16), and 1,381 registers have no partner. ``make lockstep`` stands
  in: 24 bench runs, 4,359,778 cycles, no output difference (6c4bd1d). It
  is not a proof.
* ``make enable-mutants`` leaves two survivors (the statistics accumulators
  of channels 8 and 9 without their reset term, at N_TRIB = 20) and fails.
* The macro figures rest on the kit's fake views and the specification's
  estimates; glitches are left out.
