P1: power baseline of the routed layout
=======================================

The routed layout draws 103.7 mW at TT on the bench's workload run, as
sign-off's power check measures it. We split that figure by kind of cell,
by Vt and by unit, as the baseline for later power recovery. Nothing in the
design, the constraints or the flow was changed for this run.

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
* Hold buffers are the cells that the repair step names ``holdN`` (all 588
  are BUFx2 or BUFx4, RVT).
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

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
     - Share
   * - fakeram_256x128
     - 8
     - 22.894
     - 0.017
     - 1.031
     - 14.400
     - 38.342
     - 37.0%
   * - fakeregfile_128x64
     - 2
     - 11.436
     - 0.000
     - 0.258
     - 1.800
     - 13.494
     - 13.0%
   * - fakeregfile_64x64
     - 2
     - 11.436
     - 0.001
     - 0.258
     - 1.800
     - 13.495
     - 13.0%
   * - core_clk tree buffers and inverters
     - 481
     - 2.392
     - 5.481
     - 0.003
     -
     - 7.876
     - 7.6%
   * - core_clk clock gates
     - 52
     - 0.063
     - 0.023
     - 0.002
     -
     - 0.087
     - 0.1%
   * - lane clock buffers
     - 12
     - 0.130
     - 0.151
     - 0.000
     -
     - 0.281
     - 0.3%
   * - lane clock gates
     - 64
     - 0.054
     - 0.044
     - 0.003
     -
     - 0.100
     - 0.1%
   * - ring_clk buffers
     - 5
     - 0.009
     - 0.008
     - 0.000
     -
     - 0.018
     - 0.0%
   * - registers, clock pins
     - 18,951
     - 17.556
     -
     -
     -
     - 17.556
     - 16.9%
   * - registers, data and leakage
     -
     - 3.869
     - 1.581
     - 0.051
     -
     - 5.501
     - 5.3%
   * - synthesized logic
     - 43,053
     - 1.578
     - 3.751
     - 0.024
     -
     - 5.352
     - 5.2%
   * - logic added by the flow
     - 5,000
     - 0.219
     - 1.262
     - 0.008
     -
     - 1.490
     - 1.4%
   * - hold buffers
     - 588
     - 0.068
     - 0.018
     - 0.000
     -
     - 0.085
     - 0.1%
   * - tie cells
     - 315
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.0%
   * - tap, fill and decap cells
     - 117,753
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.0%
   * - total
     - 186,286
     - 71.705
     - 12.336
     - 1.638
     - 18.000
     - 103.679
     - 100%

.. list-table:: SRAM macros (mW, estimates)
   :header-rows: 1

   * - Macro
     - Count
     - Liberty, each
     - Added, each
     - Total, each
     - Total
   * - fakeram_256x128
     - 8
     - 2.993
     - 1.800
     - 4.793
     - 38.342
   * - fakeregfile_128x64
     - 2
     - 5.847
     - 0.900
     - 6.747
     - 13.494
   * - fakeregfile_64x64
     - 2
     - 5.847
     - 0.900
     - 6.747
     - 13.495

Each buffer bank macro draws between 4.791 and 4.796 mW, and each
two-port macro between 6.746 and 6.748 mW.

.. list-table:: Leakage by Vt (uW)
   :header-rows: 1

   * - Flavour
     - Cells
     - Leakage
     - Share
   * - LVT (_L)
     - 86,631
     - 58.25
     - 3.6%
   * - RVT (_R)
     - 95,139
     - 3.93
     - 0.2%
   * - SLVT (_SL)
     - 4,504
     - 28.78
     - 1.8%
   * - SRAM macros
     - 12
     - 1,546.80
     - 94.4%

The cell counts include the tap, fill and decap cells (62,723 LVT, 53,007
RVT and 2,338 SLVT), which leak nothing here.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - Register clock pins
     - Registers, other
     - Clock tree
     - Logic and hold
     - Macros
     - Total
   * - g_bank[0..7]
     - 2.695
     - 0.664
     - 0.971
     - 0.956
     - 38.342
     - 43.627
   * - u_stats
     - 1.216
     - 0.061
     - 0.432
     - 0.061
     - 13.495
     - 15.265
   * - u_gfp
     - 4.592
     - 2.136
     - 1.264
     - 2.686
     - 0
     - 10.677
   * - u_page_link
     - 0.118
     - 0.001
     - 0.069
     - 0
     - 6.746
     - 6.934
   * - u_burst_desc
     - 0.133
     - 0.002
     - 0.038
     - 0.001
     - 6.748
     - 6.922
   * - u_slot
     - 3.064
     - 0.463
     - 0.346
     - 0.349
     - 0
     - 4.222
   * - shared
     - 0
     - 0
     - 3.902
     - 0.030
     - 0
     - 3.932
   * - u_assembler
     - 1.504
     - 0.511
     - 0.366
     - 0.839
     - 0
     - 3.221
   * - u_scheduler
     - 2.187
     - 0.071
     - 0.414
     - 0.545
     - 0
     - 3.217
   * - u_framer
     - 0.883
     - 0.692
     - 0.137
     - 0.563
     - 0
     - 2.276
   * - u_lane0 to u_lane3
     - 0.489
     - 0.758
     - 0.382
     - 0.605
     - 0
     - 2.233
   * - u_ring
     - 0.503
     - 0.001
     - 0.041
     - 0.010
     - 0
     - 0.555
   * - u_deskew
     - 0.166
     - 0.142
     - 0
     - 0.185
     - 0
     - 0.494
   * - gfprx (top level)
     - 0.005
     - 0
     - 0
     - 0.098
     - 0
     - 0.103

Each lane draws between 0.547 and 0.578 mW. The report gives every unit on
its own line, with its cell count.

The macros draw 63% of the block, and 47.3 mW of their 65.3 mW is their
Liberty power. Of the 23.1 mW in registers, 17.6 mW is spent at their
clock pins whether or not their data changes, and the core_clk tree adds
7.9 mW. Register clock pins and all clock networks together draw 25.9 mW, a
quarter of the total. The largest clock pin shares outside the banks are
in ``u_gfp`` (4.6 mW), ``u_slot`` (3.1 mW) and ``u_scheduler`` (2.2 mW,
where data power is only 0.07 mW). Hold buffers draw 0.085 mW.

Reconciliation with sign-off::

    figure                  sign-off  breakdown  difference
    power_mw                 103.679    103.679       0.000  ok
    internal_power_mw         71.705     71.705       0.000  ok
    switching_power_mw        12.336     12.336       0.000  ok
    leakage_power_mw           1.638      1.638       0.000  ok
    clock_power_mw             8.363      8.363       0.000  ok
    sequential_power_mw       23.057     23.057       0.000  ok
    combinational_power_mw     6.928      6.928       0.000  ok
    macro_power_mw            65.331     65.331       0.000  ok
    Registers in the timer's own run: 23.057 mW against sign-off's 23.057 mW

    POWER BREAKDOWN PASS

The traced clock networks hold exactly sign-off's clock group, and the
second session reproduces sign-off's register power before the data pins
are held.

The run
-------

The figures come from the layout in ``/work/main/build`` at commit
64c5046 (``build/final/gfprx.def``), whose whole sign-off run wrote
``build/signoff/full``. The command, from the project's root, was::

    make power-breakdown POWER_SIGNOFF=/work/main/build/signoff/full

It writes ``build/reports/power_breakdown.txt`` and takes about five
minutes, nearly all in the register session on one thread. That sign-off
run passed its power check and ended FAIL on other checks, which this
breakdown does not judge (hold in shift at FF, 0.17 ps short at
``u_lane1.capture_data[17]``, and the die area goal).

The target was seen to fail on a bad input. With ``power/instances.tsv``
cut at 7,000,000 bytes, in the middle of a line, it stopped with::

    POWER BREAKDOWN FAIL /var/cache/gfprx-power/bad/power/instances.tsv line 123650 has 3 fields, not 6
    make: *** [Makefile:420: power-breakdown] Error 1

The script alone also failed, as it should, on the file cut at a line end
(the instances no longer match the layout), on a renamed column, on a
missing file, on a register left out of the register table (353
unclassified instances) and on a sign-off total raised by 1%
(``power_mw 103.679 mW against sign-off's 104.715 mW``). ``make power-breakdown-test`` repeats the cut file case on the tables
of the last breakdown, and passed here::

    POWER BREAKDOWN FAIL build/power_breakdown_test/signoff/power/instances.tsv line 125818 has 2 fields, not 6
    POWER BREAKDOWN TEST PASS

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
