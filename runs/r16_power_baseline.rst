S4: power baseline of release 1.2
=================================

The routed layout of release 1.2 draws 103.7 mW at TT on the bench's
workload run, as sign-off's power check measures it in run S4. We split
that figure by kind of cell, by Vt and by unit, as the baseline for later
power recovery. Nothing in the design, the constraints or the flow was
changed for power.

How it was measured
-------------------

Sign-off simulates the workload run (``test=workload``) on the final
netlist with the core clock at the signed-off 0.94118 ns, the lane clocks
at 1.14286 ns and the ring clock at 4 ns. It counts the transitions and the
time high of every net over the whole run of 79,320 ns, since the
configuration sets no window, and gives each pin its rate and duty (100% of
309,736 pins annotated). The timer then computes each instance's internal,
switching and leakage power in mode func at corner TT, with the parasitics
that sign-off extracts from the final layout and with only the ports'
drivers and loads taken from the SDC. Each SRAM macro also gets the
specification's estimate added to its Liberty power (1.8 mW for each
256x128 and 0.9 mW for each two-port macro), so its figure is an estimate.

``make power-breakdown`` reads that run's output folder. Its
``power/instances.tsv`` gives every instance's power, and the breakdown
sums it by these rules:

* SRAM macros are the three masters that the layout holds as blocks.
* The clock networks are traced in the layout from each clock port through
  buffers and inverters (pin A) and clock gates (ICG cells, pin CLK) to the
  register and macro clock pins. The core_clk tree, its clock gates, the
  four lane trees with their gates, and the ring tree are kept apart.
* Registers are the timer's sequential cells without the macros. Their
  clock pin share comes from a second timer session on the same layout,
  parasitics and activity, in which every register pin but CLK is given
  zero transitions and keeps its recorded duty. What the registers still
  draw there (internal power of CLK, weighted by the recorded state) is the
  clock pin share. The rest of their internal power (data inputs and the
  QN transitions) and the switching of their output nets are counted as
  data, together with their leakage.
* Hold buffers are the cells that the repair steps name ``holdN``: 747
  in S4, of which 531 BUFx2, 163 BUFx4 and 53 HB delay cells, all RVT.
* Combinational logic is every other standard cell with an output. It is
  split into synthesized logic and the cells that the flow added
  (``rebuffer``, ``remap``, ``load_slew``, port and scan buffers).
* Tie, tap, fill and decap cells are kept apart. The kit's Liberty has no
  tap, fill or decap cell, so they count zero, and the 315 tie cells leak
  0.4 nW in all.

An instance that fits none of these rules fails the target.

Units are the first part of each instance name (``u_gfp``, ``u_lane0``,
and so on, with the eight buffer banks ``g_bank[N]`` taken together). A
cell that the flow added has no unit prefix. It is given to the unit that
its outputs reach, followed through any further added cells, so that a
leaf clock buffer or a hold buffer goes with the registers it feeds. A cell
that reaches more than one unit (the clock roots and branches) is counted
as shared, and one that reaches only ports, with the synthesized top-level
cells (the reset pipeline), goes to ``gfprx``.

The sums must equal sign-off's figures within 0.1% of the total
(0.104 mW). Sign-off's internal, switching and leakage parts leave the
macro additions out, while its clock, sequential, combinational and macro
groups and its total include them. The register session must also give the
registers sign-off's own power within the same tolerance.

Results
-------

The report of ``make power-breakdown`` on S4's sign-off output, written
with the script of commit 72793d0 (the one before it counted the 53 HB
hold cells as added logic)::

    Power breakdown of the routed layout, from build/signoff/full
    Sign-off: 103.7 mW on the run test=workload, mode func, corner TT, over 79320 ns of the workload
    Note: activity comes from a run without cell delays, so glitch power is left out
    Note: the power of fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    Tolerance: 0.1% of the total, 0.104 mW

    POWER BY KIND (mW)
    kind                                  cells  internal  switching  leakage   added    total      %
    -----------------------------------  ------  --------  ---------  -------  ------  -------  -----
    fakeram_256x128                           8    22.894      0.020    1.031  14.400   38.345   37.0
    fakeregfile_128x64                        2    11.436      0.000    0.258   1.800   13.494   13.0
    fakeregfile_64x64                         2    11.436      0.000    0.258   1.800   13.494   13.0
    core_clk tree buffers and inverters     422     2.377      5.413    0.002            7.792    7.5
    core_clk clock gates                     52     0.061      0.019    0.001            0.082    0.1
    lane clocks, buffers                     12     0.130      0.149    0.000            0.280    0.3
    lane clocks, clock gates                 64     0.054      0.046    0.003            0.103    0.1
    ring_clk, buffers                         5     0.009      0.008    0.000            0.018    0.0
    registers, clock pins                 18951    17.598      0.000    0.000           17.598   17.0
    registers, data and leakage                     3.870      1.622    0.051            5.543    5.3
    synthesized logic                     43011     1.548      3.788    0.022            5.359    5.2
    logic added by the flow                5352     0.224      1.267    0.010            1.501    1.4
    hold buffers                            747     0.091      0.027    0.000            0.118    0.1
    tie cells                               315     0.000      0.000    0.000            0.000    0.0
    tap, fill and decap cells            119428     0.000      0.000    0.000            0.000    0.0
    total                                188371    71.731     12.358    1.638  18.000  103.728  100.0

    SRAM MACROS (mW)
    macro               count  Liberty each  added each  total each           range   total
    ------------------  -----  ------------  ----------  ----------  --------------  ------
    fakeram_256x128         8         2.993       1.800       4.793  4.792 to 4.796  38.345
    fakeregfile_128x64      2         5.847       0.900       6.747  6.746 to 6.748  13.494
    fakeregfile_64x64       2         5.847       0.900       6.747  6.747 to 6.747  13.494

    LEAKAGE BY VT (uW)
    flavour      cells  leakage  tap, tie, fill, decap  their leakage     %
    -----------  -----  -------  ---------------------  -------------  ----
    LVT (_L)     84236    57.37                  61093           0.00   3.5
    RVT (_R)     98796     3.99                  55748           0.00   0.2
    SLVT (_SL)    5327    30.16                   2902           0.00   1.8
    SRAM macros     12  1546.80                                        94.4

    POWER BY UNIT (mW)
    unit                  cells  reg clock  reg other  clock tree  logic   hold  macros  physical   total     %
    -------------------  ------  ---------  ---------  ----------  -----  -----  ------  --------  ------  ----
    g_bank[*]              7260      2.698      0.654       0.954  1.080  0.003  38.345     0.000  43.734  42.2
    u_stats                3787      1.219      0.062       0.354  0.061  0.000  13.494     0.000  15.190  14.6
    u_gfp                 18953      4.605      2.174       1.433  2.621  0.045   0.000     0.000  10.877  10.5
    u_burst_desc            295      0.134      0.002       0.072  0.001  0.000   6.748     0.000   6.957   6.7
    u_page_link             257      0.118      0.001       0.070  0.000  0.000   6.746     0.000   6.935   6.7
    u_slot                 9371      3.073      0.466       0.375  0.319  0.008   0.000     0.000   4.241   4.1
    shared                 1144      0.000      0.000       3.961  0.054  0.000   0.000     0.000   4.015   3.9
    u_assembler            7909      1.506      0.512       0.266  0.827  0.006   0.000     0.000   3.116   3.0
    u_scheduler            7541      2.193      0.076       0.272  0.540  0.000   0.000     0.000   3.082   3.0
    u_framer               4317      0.884      0.705       0.117  0.570  0.016   0.000     0.000   2.293   2.2
    u_lane0                1210      0.123      0.190       0.095  0.131  0.013   0.000     0.000   0.552   0.5
    u_lane3                1207      0.123      0.190       0.096  0.132  0.011   0.000     0.000   0.551   0.5
    u_lane2                1223      0.123      0.190       0.096  0.132  0.009   0.000     0.000   0.550   0.5
    u_lane1                1190      0.123      0.190       0.095  0.127  0.008   0.000     0.000   0.542   0.5
    u_ring                 2715      0.505      0.001       0.018  0.009  0.000   0.000     0.000   0.533   0.5
    u_deskew                312      0.167      0.132       0.000  0.122  0.000   0.000     0.000   0.421   0.4
    gfprx                   252      0.005      0.000       0.000  0.134  0.000   0.000     0.000   0.139   0.1
    tap, fill and decap  119428      0.000      0.000       0.000  0.000  0.000   0.000     0.000   0.000   0.0

    RECONCILIATION WITH SIGN-OFF (mW)
    figure                  sign-off  breakdown  difference    
    ----------------------  --------  ---------  ----------  --
    power_mw                 103.728    103.728       0.000  ok
    internal_power_mw         71.731     71.731       0.000  ok
    switching_power_mw        12.358     12.358       0.000  ok
    leakage_power_mw           1.638      1.638       0.000  ok
    clock_power_mw             8.274      8.274       0.000  ok
    sequential_power_mw       23.142     23.142       0.000  ok
    combinational_power_mw     6.978      6.978       0.000  ok
    macro_power_mw            65.333     65.333       0.000  ok
    Registers in the timer's own run: 23.142 mW against sign-off's 23.142 mW

    POWER BREAKDOWN PASS

The macros draw 63% of the block, and 47.3 mW of their 65.3 mW is their
Liberty power; the rest is the specification's estimate that sign-off adds.
Of the 23.1 mW in registers, 17.6 mW is spent at their clock pins whether
or not their data changes, and the core_clk tree adds 7.8 mW. Register
clock pins and all clock networks together draw 25.9 mW, a quarter of the
total. Outside the buffer banks the largest clock pin shares are in
``u_gfp`` (4.6 mW), ``u_slot`` (3.1 mW) and ``u_scheduler`` (2.2 mW,
where data power is only 0.08 mW). Leakage is 1.64 mW, 94% of it in the
macros. Hold buffers draw 0.12 mW.

The traced clock networks hold exactly sign-off's clock group, and the
second session reproduces sign-off's register power before the data pins
are held.

The run
-------

S4 ran ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
57f1c14, and its own checks include ``make power-breakdown`` and its fault
test, which passed::

    POWER BREAKDOWN PASS
    POWER BREAKDOWN FAIL build/power_breakdown_test/signoff/power/instances.tsv line 127323 has 3 fields, not 6
    POWER BREAKDOWN TEST PASS

The report above is the same command on S4's output folder with the
corrected hold class, ``make power-breakdown
POWER_SIGNOFF=<S4 clone>/build/signoff/full``, about five minutes on one
thread. When the script was written on the first 1.2 layout (run P1), it
also failed, as it should, on the instances file cut at a line end, a
renamed column, a missing file, a register left out of the register table
(353 unclassified instances) and a sign-off total raised by 1%.

What it leaves out
------------------

* Glitches. The activity comes from a simulation without cell delays.
* Real SRAM power. The macros are the kit's fake views, typical only, with
  the specification's estimates added, so every figure that includes them
  is an estimate.
* A steady-state window. No window is set, so reset and the start of
  traffic are averaged into the 79,320 ns.
* The share of wires in switching power. Each net's switching power is
  counted whole at its driver, and is not split into wire and pin
  capacitance.
* A per-pin split inside the timer. The clock pin share of the registers
  rests on the second session with held data pins, not on per-pin figures,
  which the timer does not report.
* Other corners. Only TT is measured, as sign-off does.
