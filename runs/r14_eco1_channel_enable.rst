E1: the channel enable ECO on the routed 1.0 database
=====================================================

Release 1.1 adds CHANNEL_ENABLE and DISCARDS as an ECO on layout L16. The
RTL change is ``eco/rtl.patch`` (41 new registers and an added term in the
next state of ``in_q_sop_b`` and ``ack_rdata``). The layout takes the ECO's
logic, ``eco/gfprx_eco1_logic.sv``, written on the 1.0 nets that it joins
and synthesized alone, and adds it with new cells only
(``flow/eco1_place.tcl``, ``flow/eco1_route.tcl``). The whole ECO, from the
logic's synthesis to the merged GDS, takes under a minute.

What the placement script did (``build/eco1/place/eco1.txt``)::

    frozen: 186851 instances FIRM and dont_touch
    group enable leaf clkbuf_leaf_137_core_clk (BUFx16f_ASAP7_75t_L) parent clknet_4_13__f_core_clk
    group discards leaf clkbuf_leaf_12_core_clk (BUFx16f_ASAP7_75t_L) parent clknet_4_0__f_core_clk
    patch: 256 cells, 41 registers, 33 1.0 register inputs driven
    group enable scan run of 8 flops in chain 5 after u_assembler.in_q_data\[58\]$_DFF_P_, ...
    group discards scan run of 33 flops in chain 2 after u_ring.u_regs.mf_losses\[0\]$_DFF_P_, ...
    placed 263 new cells, mean distance from target 1.25 um
    fill removed under new cells: 305
    fill added in the gaps left: 260
    1.0 nets with new or moved pins: 74

The 263 cells are the 256 of the logic, two clock leaf buffers, two scan
enable buffers and three buffers on input taps with more than four loads.
The router routed the 337 new nets and the 74 changed 1.0 nets with no
violation, and the 1.0 ECO stage's queries found nothing on the result::

    before  slow  setup     20.2 ps  hold     29.7 ps
    before  fast  setup    195.4 ps  hold      5.7 ps
    timing: no endpoint misses at either corner
    router markers: 0 nets
    notch patches: 0 cells
    eco: nothing to change

Decisions
---------

* The logic was first synthesized for the 941 ps period. Its 32-bit
  DISCARDS increment came out as a ripple of 30 gates, which missed setup
  by 188 ps on the placement estimate, although synthesis reported it met.
  Synthesized for 450 ps, the same logic (256 cells against 246) left the
  counter out of the worst paths.
* The worst ECO path is then the OR that the ECO puts at the D input of
  ``ack_rdata[21]``, behind the 1.0 read multiplexer: +20.2 ps at SS on
  extracted wires, against +32.4 ps for the 1.0 layout's worst. The cell
  that drives each changed D input is placed beside its register.
* The scan hop out of the enable run first read -4.3 ps of hold at FF in
  the ECO's own report, while the router's timer gave +41.1 ps. The new
  registers had been named with plain brackets, so the sign-off timer did
  not find their nets in the SPEF and left them without parasitics. They
  now keep the escaped brackets of the 1.0 registers, and the report gives
  +41.1 ps. No delay buffer was needed at any hop.
* The fill around new cells mixes the three Vt flavours, so the refill
  uses the fill cells of all three. The 1.0 ECO stage lists only the LVT
  ones, which would stop its own filler placement if it ever repaired
  timing; it has not needed to on L16, and it is left as it is.

E1 sign-off
-----------

E1 ran ``signoff run signoff/gfprx_eco1.toml`` on this layout before the
testbench additions were in the configuration. Every check passed but
record, which had no figures of the ECO to compare with yet::

    PASS  frozen       placement, pins, pin_order, outline: 0 changes
    PASS  equiv        18951 of 18951 registers' next states proved equal to the synthesised netlist
    PASS  goals        cells_moved 0, cells_removed 0, cells_resized 0, cells_added 263, nets_rerouted 424
    PASS  slack        setup +26.5 ps (func SS), hold +5.2 ps (shift FF)
    ERROR record       no recorded figures for gfprx_eco1
    SIGNOFF FAIL gfprx_eco1 (not signed off): 29 passed; failed: record

Its mutant run used the design's bench alone and left the stuck DISCARDS
increment among its survivors, which the new enable_traffic run catches.

E2: release 1.1 from a fresh clone
----------------------------------

E2 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
0609e46 with an empty build folder: synthesis of 1.0 and of the patched
copy, the 1.0 flow to GDS, the ECO, both hand-off sets, both sign-offs and
every own check. It took 1 h 28 min 37 s and renewed ``runs/signoff.csv``
with the rows of gfprx_eco1::

    SIGNOFF PASS gfprx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gfprx_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    MODEL CHECK PASS, CLOCK REPORT PASS, SCAN SHIFT PASS, RESET X PASS    (both final netlists)
    enable_registers, enable_traffic, enable_workload on build/eco1/final/gfprx.v: BENCH PASS
    ECO1 REPORT PASS      (SS, TT, FF func; FF shift)
    ECO1 REPORT TEST PASS: the report fails a layout without the ECO

The ECO's figures: setup +26.5 ps (func SS), +288.6 ps (shift SS), hold
+5.2 ps (shift FF), clock slew 53.4 ps at TT, IR drop 0.93%, 103.8 mW,
57.36% utilization, 63,110 synthesized cells, coverage 99.76% of lines and
99.52% of branches, mutants 90% and 80% of control, throughput 100%.
Record and lock were not applicable in the clone, since it had no recorded
rows to compare and no locked copy beside it.

Not run or not judged
---------------------

* The leaf and hop report and the clock report run on the ECO's SPEF; TT
  has no SPEF of its own and reads the slow one.
* The write window bounds are judged at the ports only (see the
  verification plan).
