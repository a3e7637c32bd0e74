S3: the closing sign-off
========================

S3 is a whole ``make signoff SIGNOFF_ARGS=--record`` from commit 0746ad5
on layout L16, which the flow of commit 538f730 builds: the RTL frozen at
f4fb7b9, SLVT lane gates at their flops' centre with the lane buffers in
their regions, scan chains ordered by clock leaf, signals on M2 to M7, the
ECO stage (which found nothing to change) and the power grid of attempt
IR-D. It recorded ``runs/signoff.csv``.

Sign-off output::

    PASS  lock, placement, size, structure, grid, design, lvs, equiv,
          coverage, parasitics, electrical, slack, corners, crossings,
          macros, constrained, exceptions, clocks, sdc, bench, power, rtl,
          routing, ir, gatesim, drc, mutants, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gfprx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run::

    MODEL CHECK PASS      func and shift at SS and FF, worst difference 0.77 ps
    CLOCK REPORT PASS     at SS and FF, on the final layout and its SPEF
    SCAN SHIFT PASS: 13 chains, 14532 shift cycles    (final routed netlist)
    RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset    (final routed netlist)

Each fault test of those checks caught its fault in the same run (a model
of the wrong corner, a layout without trees, delay cells in three lanes).

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (layout 11)
     - S3 (layout L16)
   * - setup, func SS
     - +76.5 ps
     - +34.6 ps
   * - hold, worst (FF)
     - +1.8 ps
     - +5.2 ps (shift), +6.7 ps (func)
   * - clock slew at TT
     - 60.52 ps, fail
     - 53.4 ps
   * - lane insertion over all sinks, SS
     - 121.4 to 134.7 ps
     - 95.9 to 103.6 ps
   * - IR drop VDD / VSS
     - 1.14% / 1.42%
     - 0.69% / 0.93%
   * - DRC markers judged
     - 1 (V0.M1.AUX.3)
     - 0
   * - hold buffers
     - 2,849
     - 695
   * - standard cell area
     - 12,021 um2
     - 11,863 um2
   * - power on the workload, TT
     - 103.8 mW
     - 103.7 mW
   * - coverage lines / branches
     - 99.2% / 97.9%
     - 99.8% / 99.5%

Setup fell by 42 ps against S2. The worst path now runs from the
assembler's write register ``u_assembler.wr0[139]`` to the falling-edge
address register of buffer bank 0 (``g_bank[0].u_bank.addr_q[5]``), a half
cycle. It was not traced further, since it passes with 34.6 ps. The worst
hold paths are the lane 1 inputs in shift (+5.2 ps) and the ring inputs in
func (+6.7 ps) at FF.

Not run or not judged
---------------------

* The DRC deck ran on 94 of the die's 468 windows, drawn by sign-off.
* faults and rebuilt have no entries, so sign-off judged neither.
* The SRAM masters have no layout and typical-only timing views; figures
  through them are estimates.

Release run
-----------

R1 is ``signoff run signoff/gfprx.toml --release`` from commit eec1810 on
the same layout, into its own folder. It applies the release bars, with
nothing open in ``signoff/pending``, and compares the figures with
``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS gfprx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks were not run again for R1; S3 ran them on the same
layout.
