P1 to P3, S4 and R3: release 1.2, the channel enable in the RTL
================================================================

Release 1.2 carries CHANNEL_ENABLE and DISCARDS in rtl/ and lays the block
out again with the 1.0 flow, under the same limits and outline. The RTL is
release 1.1's patched RTL, folded in at commit 820a867. Its synthesized
netlist (63,122 cells) was proved equivalent to a reference written from
release 1.1's patched copy (``make rtl-equivalence``, 24 s, excerpt in
tools/README.rst). Synthesis gives the same count from both.

P1: the flow on the new RTL
---------------------------

P1 ran the flow to GDS at commit f195c1e in 2 min 30 s and then ``make
signoff`` at commit 815a65f, whose flow inputs are the same. Every check
passed but three::

    FAIL  slack    hold/shift/FF: -0.000169 ns (at least 0), lane1_data[17] to u_lane1.capture_data[17]$_DFF_P_/D
    FAIL  goals    die_area_um2: 44329 (at most 44302)
    FAIL  record   setup_slack_ns: 0.068762, recorded as 0.034599 (within 0.0188)
    SIGNOFF FAIL gfprx (not signed off): 26 passed; failed: slack, goals, record

* The hold miss is a lane input in shift mode, whose minimum input delay
  of 0 counts from the mean clock arrival of the lane. The capture flop's
  leaf is 5.4 ps later than that reference, and the input buffer gives
  18.7 ps against 18.9 ps of uncertainty, hold time and skew. The ECO stage
  read no endpoint under +1.1 ps at FF with its own extraction, so it found
  nothing to do (``eco: nothing to change``).
* The outline script sized the core from the synthesized cells, and the 41
  new registers with their logic widened the die by three sites, to
  257.742 um against the frozen 257.58 um.
* The record check compares with release 1.0's recorded figures, which a
  new layout does not keep: setup is 34 ps better. It is renewed by S4.

P2 and P3: two settings changed
-------------------------------

* ECO stage: a hold slack under 3 ps now counts as a miss, and the stage
  repairs it to 3 ps (``ECO_HOLD_MARGIN_PS``). The reason is P1's slack
  report, where sign-off's extraction read the worst hold 1.3 ps lower than
  the stage's own. The stage's fill list now holds the L, R and SL fill
  cells that the stock fill step places, since a repair removes fill of
  all three flavours. On P1's layout (run P2) the stage added 34 hold
  buffers, routed 158 nets again with no violation and raised hold at FF
  from +1.1 to +4.5 ps in its own timer.
* Outline: the floorplan takes the frozen core, 253.26 x 167.67 um
  (``FROZEN_CORE_UM``), and stops if the cells would fill it more than one
  point above the 56% target. The cells of 1.2 would have sized it at
  253.42 x 167.67 um, and fill the frozen core to 56.03%.

P3 is the flow of commit 0354d33 with both changes, rebuilt from the
floorplan on (2 min 31 s to GDS). The ECO stage then found nothing under
its margin::

    before  slow  setup     39.3 ps  hold     26.4 ps
    before  fast  setup    211.7 ps  hold      5.6 ps
    timing: no endpoint misses or hold under the margin at either corner
    eco: nothing to change

``make signoff`` on P3 took 38 min 25 s. Every check passed but record,
for the reason above, and every own check passed::

    PASS  slack    39 of 39 items passed
    PASS  goals    3 of 3 items passed
    FAIL  record   16 of 17 items passed
    SIGNOFF FAIL gfprx (not signed off): 28 passed; failed: record
    MODEL CHECK PASS (func and shift, SS and FF), CLOCK REPORT PASS (SS, FF)
    SCAN SHIFT PASS: 13 chains, 14567 shift cycles
    RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset
    HOLD BUFFERS PASS 747 buffers classed

Before and after
----------------

Release 1.1 is run E2's layout, rebuilt at commit 4f7372c; its slacks by
mode and corner come from ``signoff run signoff/gfprx_eco1.toml --only
slack,clocks,power`` on that rebuild, whose worst figures equal E2's.
Release 1.2 is P3. Clock and lane figures are the clock report's, hold
buffers are ``make hold-buffers`` on each final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (E2)
     - 1.2 (P3)
   * - Setup, func SS / TT / FF (ps)
     - +26.5 / +135.9 / +195.2
     - +53.2 / +173.5 / +212.7
   * - Setup, shift SS / TT / FF (ps)
     - +288.6 / +349.8 / +383.6
     - +184.7 / +281.6 / +336.6
   * - Hold, func SS / TT / FF (ps)
     - +28.9 / +15.7 / +6.7
     - +25.3 / +16.7 / +9.0
   * - Hold, shift SS / TT / FF (ps)
     - +28.9 / +13.9 / +5.2
     - +25.3 / +15.1 / +5.4
   * - Hold buffers: scan, functional, shared, port
     - 695: 197, 495, 2, 1
     - 747: 259, 486, 2, 0
   * - core_clk skew and insertion, SS
     - 32.3 ps, 237.7 ps
     - 27.0 ps, 235.4 ps
   * - core_clk skew and insertion, FF
     - 32.3 ps, 149.7 ps
     - 26.4 ps, 145.8 ps
   * - core_clk tree buffers
     - 404
     - 422
   * - Lane capture skew, SS / FF (ps)
     - 1.6 to 2.3 / 1.8 to 2.5
     - 0.9 to 2.1 / 0.9 to 2.3
   * - Lane capture insertion, SS / FF (ps)
     - 86.0 to 90.1 / 55.0 to 58.1
     - 86.6 to 90.0 / 54.9 to 58.2
   * - Lane insertion over 585 sinks, SS / FF (ps)
     - 95.9 to 103.6 / 60.7 to 65.4
     - 101.3 to 102.4 / 63.0 to 65.3
   * - Lane window slack, setup and hold, SS (ps)
     - 158.8, 204.1
     - 174.1, 201.9
   * - Clock slew at TT
     - 53.4 ps
     - 51.7 ps
   * - Synthesized cells, placed cells
     - 63,110, 68,869
     - 63,110, 68,931
   * - Cell area, utilization
     - 11,897 um2, 57.36%
     - 11,882 um2, 57.33%
   * - SLVT share
     - 2.13%
     - 3.52%
   * - Wire length
     - 639,826 um
     - 665,301 um
   * - Power on the workload at TT
     - 103.83 mW
     - 103.73 mW
   * - IR drop, VDD / VSS
     - 0.69% / 0.93%
     - 0.69% / 0.93%

Setup at func SS is better by 27 ps. The block is placed anew, and 1.1's
worst path, from ``u_assembler.wr0`` to a buffer bank's falling-edge
address register (+26.5 ps), is not among the five worst core_clk paths
of 1.2, which start at +53.2 ps. The worst is now the DISCARDS increment,
from ``discard_q`` to ``discards[31]``. Shift setup is 104 ps lower but
far from binding. The layout has 52 more hold buffers, 62
more on scan hops and 9 fewer on functional paths, and 25,000 um more wire,
with the same outline and 0.03 points less utilization. Power on the
workload is 0.1 mW lower. The tree builder gives 18 more core_clk buffers
and 5 ps less skew.

The routed layout holds 67 HB1xp67 and HB2xp67 delay cells, which the
flow's DONT_USE_CELLS bars (``*xp*``): 53 of the 747 cells named
``holdN`` (with 531 BUFx2 and 163 BUFx4) and 14 of the lane input buffers.
None is in the global-route netlist, so the repair on extracted wires after
detailed routing put them there (tools/README.rst). Release 1.0's layout
has none. They pass every sign-off check, and they are left as they are
in this release.

S4: release 1.2 from a fresh clone
----------------------------------

S4 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
57f1c14 with an empty build folder: synthesis, the flow to GDS, the views,
the whole sign-off and every own check. It took 60 min 17 s, with CI
sharing the machine for 15 minutes. Its final DEF and netlist are P3's bit
for bit (sha256 99a4c17e... and df8062d2...), and it renewed
``runs/signoff.csv``::

    SIGNOFF PASS gfprx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    MODEL CHECK PASS func/slow, func/fast, shift/slow, shift/fast (worst difference 0.65 ps)
    CLOCK REPORT PASS (SS, FF)
    ENABLE WINDOW TEST PASS: enable_traffic fails writes 3 core cycles late or early, and packets timed by their first byte
    SCAN SHIFT PASS: 13 chains, 14567 shift cycles
    RESET X PASS: 8 outputs known for 5000 ns after a 64 ns reset
    HOLD BUFFERS PASS 747 buffers classed
    POWER BREAKDOWN PASS

Each fault test failed its bad input as it should: the model of the wrong
corner (409 pins), the layout without clock trees, a write 3 core cycles
late (12 errors) or early (7) and packets timed by their first byte's word
(7), a hold buffer with its output cut, and an instances file cut mid-line.
Every figure equals P3's but those of the bench, which now holds the new
steps: coverage 99.88% of lines and 99.68% of branches, mutants 27 of 30
and 16 of 20 in control logic by the design's bench alone, and the twelve
runs took 32.0 s together with the machine loaded (19.2 s in P3).

R3: the release run
-------------------

R3 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
a2b459a, which holds S4's recorded figures, with an empty build folder. It
took 61 min 46 s, rebuilt the same final DEF (sha256 99a4c17e...), and every
own check and fault test passed as in S4::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS gfprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable in the clone, which has no locked copy beside it.

Not run or not judged
---------------------

* Releases 1.0.1 and 1.1 were not rebuilt whole here. Release 1.1's layout
  and views were rebuilt at commit 4f7372c for the table above, and its
  timing, clock and power checks were run on them.
* The write window check and the survivors' steps are judged in zero-delay
  simulation only (see the verification plan's weaknesses).
