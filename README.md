# gfprx

gfprx is the receive mapper of a transport line-card framer. It takes one
100G ODUC slice from the line-side FEC decoder on four source-synchronous
32-bit lanes, finds the ODUC frame and multiframe, demultiplexes the
tributary slots by a calendar with GMP, frames each ODUflex tributary,
delineates its GFP-F frames and delivers the client packets of N_TRIB
channels as one 128-bit valid/ready burst stream. It is built in ASAP7 for a
core clock of 1.0625 GHz as one flat block with 12 SRAM macros, and the
400G framer places four copies.

![Routed gfprx, standard cells coloured by unit over the macros: buffer
macro pairs along the north edge, lane regions on the west strip, two-port
macros on the south edge](doc/images/gfprx_routed.png)

The picture is the routed block of release 1.4 (run T1, which run S6
rebuilt bit for bit), drawn by `make picture-routed` with the standard cells
of each unit in their own colour; the buffer, page-link and descriptor
wrappers count as the assembler. Clock, repair and hold buffers carry no
unit name and stay dark. Each white cross is a group of spare cells.

**Release 1.4 (spare cells for metal-only changes): not signed off.**
Release 1.4 lays the 1.3 netlist out again with 109 groups of 13 spare
cells (1,417 cells, 162 um2) fixed in the base layers before global
placement, at the same function, pins, outline, macro placement, power grid,
constraints and clock plan (specification, Spare cells). Run S6, `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit c7a53d7 beside the
lock folder with an empty build folder, ended in `SIGNOFF PASS gfprx: 28
passed` (lock compared), with the layout of trial run T1 bit for bit. Every
own check passed but one: the extra bench's run of re-hunts 25 frames apart
(`make rehunt-close`) counts two cut packets on 17 of the 20 channels where
the locked reference model allows one. The specification's cut rules say
the RTL is right and the model misses a cut (verification plan, Release
1.4), so the run stays in as a listed miss in signoff/pending, and `make
signoff` fails on it. The run is one of the project's own checks with a row
of its own in signoff/pending, not an extra bench of the sign-off
configuration, where one failing run ends the coverage and mutant checks in
ERROR, so sign-off's verdict is PASS rather than OPEN. Release run R7, `make signoff SIGNOFF_ARGS=--release`
in a fresh clone of commit bb1af66 beside the lock folder with an empty
build folder, rebuilt the same layout bit for bit and ended in `SIGNOFF PASS
gfprx: 29 passed` (lock and record compared) in 92 min 41 s on a shared
machine, again with rehunt-close as the only failing own check. Release 1.4
is therefore not signed off until the locked model is corrected. Release 1.3
below stays signed off, with its commit and rebuild command.

**Release 1.3 (power recovery): signed off.**
Release 1.3 gates every SRAM clock pin by its access and 66 register groups
(3,959 flops) by their load condition, at the same function, pins and
outline (specification, Clock gates and wrappers). Run S5, `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 0959f1e with an empty
build folder, ended in `SIGNOFF PASS gfprx: 27 passed` in 60 min 42 s, with
every own check passing, the lockstep against release 1.2 included. Release
run R4 (commit 9151b39) rebuilt the same layout bit for bit and ended in
`SIGNOFF PASS gfprx: 28 passed`, but `make signoff` then failed in the
lockstep, which started the extra bench's runs under the wrong top; commit
6c4bd1d fixed it. Release run R6, `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of commit 9f4b769 beside the lock folder with an empty build
folder, ended in `SIGNOFF PASS gfprx: 29 passed` (lock compared) in 66 min
26 s, with the same layout bit for bit, both power goals met and every own
check passing. Release 1.3 is signed off by S5 and R6; release 1.2 below
stays named with its commit and rebuild command.

| Figure (TT, workload run) | 1.2 (S4) | 1.3 (S5) | 1.4 (S6) | Goal |
|---|---|---|---|---|
| Block power | 103.73 mW | 57.99 mW | 58.28 mW | at most 72.6 mW |
| Standard-cell power (block less macros) | 38.40 mW | 31.92 mW | 32.21 mW | at most 34.6 mW |
| SRAM macros | 65.33 mW | 26.07 mW | 26.07 mW | |
| Register clock pins | 17.60 mW | 12.72 mW (0.67 gated, 12.06 free) | 12.67 mW (0.67 gated, 12.00 free), spare flops 0.15 mW | |
| core_clk tree and gates | 7.87 mW | 6.30 mW | 6.69 mW | |
| Functional hold buffers | 486 | 326 | 408 | at most 486 |
| Setup func SS / hold worst | +53.2 / +5.4 ps | +37.6 / +3.7 ps | +67.2 / +7.0 ps | >= 0 |
| core_clk skew / insertion SS | 27.0 / 235.4 ps | 46.1 / 270.2 ps | 54.1 / 280.0 ps | 80 / 350 ps |
| Synthesized cells / utilization at floorplan | 63,110 / 56.03% | 60,740 / 55.46% | 60,740 / 55.80% | 56% +- 1 |
| Throughput, bench cycles | 100%, 84,293 | 100%, 84,293 | 100%, 84,293 | 100% |

The record is `runs/r17_release_1_3.rst`; the results table below has a
1.3 column. What is open for 1.3: the equivalence tool cannot prove 1.3
equal to 1.2 (the gated macro clock pins differ by design and 1,381
registers have no partner), so `make lockstep` stands in, 24 bench runs
with no output difference, which is not a proof; `make enable-mutants`, the
draw over the new gate enables, left two survivors (the statistics
accumulators of channels 8 and 9 without their reset term, at N_TRIB = 20)
and failed, so it was not part of `make signoff` until the reset_sweep run
caught them (verification plan, Release 1.4); the core_clk skew bound was
chosen from four runs at global route, and the hold buffer count swings
with it.

**Signed off.** Release 1.2 is signed off by run S4, a whole `make signoff
SIGNOFF_ARGS=--record` in a fresh clone of commit 57f1c14 with an empty
build folder, which ended in `SIGNOFF PASS gfprx: 27 passed`, with the project's own checks
passing, and by the release run R3, `make signoff SIGNOFF_ARGS=--release` in
a fresh clone of commit a2b459a, which ended in `SIGNOFF PASS gfprx: 28 passed` in 61 min 46 s, with
the same layout bit for bit and every own check passing
(`runs/r15_release_1_2.rst`). Release 1.1 (the channel enable as an ECO on
the 1.0 layout) was signed off by run E2 and release 1.0.1 by R2. The RTL
changed once after its freeze, for release 1.2 (see the specification's
Sizing section).

## Targets and results

The 1.4 figures come from run S6 at commit c7a53d7, the 1.3 figures from run S5 at commit 0959f1e, which R4 and R6
rebuilt bit for bit (coverage from R6, after the exclusion of one
unreachable branch), the 1.2 figures from run S4 at commit 57f1c14, the 1.1 figures from
run E2 at commit 0609e46 and the 1.0 figures from run S3 at commit 0746ad5,
unless another source is named. Clock and lane figures come from the
project's clock report on each layout and its extracted SPEF at each
corner.

| Target | Required | Measured, 1.4 (S6) | Measured, 1.3 (S5) | Measured, 1.2 (S4) | Measured, 1.1 (E2) | Measured, 1.0 (S3) |
|---|---|---|---|---|---|---|
| Setup at SS with 5% OCV, func | positive | +67.2 ps | +37.6 ps | +53.2 ps | +26.5 ps | +34.6 ps |
| Setup in shift | positive | +239.6 ps (SS) | +255.6 ps (SS) | +184.7 ps (SS) | +288.6 ps (SS) | +287.7 ps (SS) |
| Hold at SS and FF, both modes | positive | +7.0 ps (func and shift FF), +26.3 ps (SS) | +3.7 ps (shift FF), +5.6 ps (func FF), +21.8 ps (SS) | +5.4 ps (shift FF), +9.0 ps (func FF), +25.3 ps (SS) | +5.2 ps (shift FF), +6.7 ps (func FF), +28.9 ps (SS) | as 1.1 |
| core_clk skew, insertion | 80 ps, 350 ps | SS 54.1 ps, 280.0 ps; FF 30.4 ps, 165.5 ps | SS 46.1 ps, 270.2 ps; FF 33.3 ps, 161.3 ps | SS 27.0 ps, 235.4 ps; FF 26.4 ps, 145.8 ps | SS 32.3 ps, 237.7 ps; FF 32.3 ps, 149.7 ps | SS 31.8 ps, 237.5 ps; FF 32.4 ps, 149.6 ps |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 2.0 to 3.5 ps / 2.2 to 3.4 ps | 1.8 to 2.5 ps / 1.5 to 2.5 ps | 0.9 to 2.1 ps / 0.9 to 2.3 ps | 1.6 to 2.3 ps / 1.8 to 2.5 ps | as 1.1 |
| Lane insertion at the capture flops, SS / FF | 120 ps | 88.4 to 91.0 ps / 56.6 to 58.9 ps | 87.6 to 89.4 ps / 55.6 to 57.7 ps | 86.6 to 90.0 ps / 54.9 to 58.2 ps | 86.0 to 90.1 ps / 55.0 to 58.1 ps | as 1.1 |
| Lane insertion over all 585 sinks, SS / FF | 120 ps | 100.1 to 102.3 ps / 62.7 to 64.5 ps | 101.8 to 103.0 ps / 63.8 to 65.5 ps | 101.3 to 102.4 ps / 63.0 to 65.3 ps | 95.9 to 103.6 ps / 60.7 to 65.4 ps | as 1.1 |
| Lane window slack, setup and hold, SS / FF | positive | at least 183.4 and 208.8 ps / 214.7 and 208.3 ps | at least 183.4 and 206.2 ps / 213.5 and 205.5 ps | at least 174.1 and 201.9 ps / 211.7 and 206.8 ps | at least 158.8 and 204.1 ps / 205.0 and 206.3 ps | as 1.1 |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes | run deskew passes | run deskew passes | run deskew passes |
| Throughput, workload run | 100% | 100%, 84,293 cycles | 100%, 84,293 cycles | 100%; with one channel disabled every other channel's bytes delivered | as 1.2 | 100% |
| SLVT share | at most 35% | 2.45% | 2.77% | 3.52% | 2.13% | 2.04% |
| Static IR drop per rail | 2% (block share 1%) | VDD 0.32%, VSS 0.44% | VDD 0.32%, VSS 0.44% | VDD 0.69%, VSS 0.93% | VDD 0.69%, VSS 0.93% | VDD 0.69%, VSS 0.93% |
| Clock slew at TT | 60 ps | 49.7 ps | 55.1 ps | 51.7 ps | 53.4 ps | 53.4 ps |
| DRC | no marker beyond a stock block's | 0 in the 94 windows | 0 in the 94 windows | 0 in the 94 windows the deck ran | 0 in the 94 windows | 0 in the 94 windows |
| Routing, LVS, antenna | clean | as 1.2 | as 1.2 | 0 router violations, 0 opens and shorts; LVS passes; no antenna rules in the kit | as 1.2 | as 1.2 |
| Utilization | 56% at the floorplan | 55.80% at the floorplan, 57.21% routed | 55.46% at the floorplan, 56.73% routed | 56.03% at the floorplan, 57.33% routed | 57.36% routed | 56.0% at the floorplan, 57.28% routed |
| Outline | 3:2, long edges north and south | unchanged (die and core as 1.3) | unchanged; LEF byte for byte that of 1.2 | die 257.58 x 171.99 um, core 253.26 x 167.67 um (frozen) | unchanged (frozen check) | die 257.58 x 171.99 um |
| Size | estimate of about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 60,740 (the netlist of 1.3); 1,417 spare cells added by the floorplan | 60,740 | 63,110 standard cells in the synthesized netlist (sign-off's synth_cells; the 12 macros are not counted) | 63,110 (patched copy) | 63,047 |
| Coverage | 90% lines and branches | 99.88% lines, 99.68% branches | 99.88% lines, 99.68% branches (R6; S5 99.52% before one unreachable branch was excluded with its reason) | 99.9% lines, 99.7% branches by the design's bench | 99.76% lines, 99.52% branches | 99.8% lines, 99.5% branches |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 80% (16 of 20), the draw of 1.3 | 86.7% (26 of 30), 80% (16 of 20) by the design's bench, a new draw | 90% (27 of 30), 80% (16 of 20) by the design's bench | 90%, 80% with the extra benches; 75% of control by the design's bench | 90%, 80% |
| Gate-level simulation, equivalence | pass | 12 runs on both netlists, spares present; routed netlist equal to the synthesized one | 12 runs on both netlists; routed netlist equal to the synthesized one | 12 runs, the enable tests among them, from four starts on both netlists; routed netlist equal to the synthesized one | 12 runs on both netlists, the new tests on the routed netlist | 12 runs on both netlists |
| Timing models against the routed netlist | within 2% of the period | worst difference under 1 ps | worst difference under 1 ps | worst difference under 1 ps | worst difference under 1 ps |
| Power on the workload at TT | (reported) | 58.28 mW, 26.07 mW of it in the macros | 57.99 mW, 26.07 mW of it in the macros | 103.7 mW, 65.3 mW of it in the macros (breakdown below) | 103.8 mW | 103.7 mW |

The whole table of sign-off figures is `runs/signoff.csv`, recorded by S5.
Runs are listed in `runs/runs.rst`, with a record of each.

## Release 1.2

Release 1.2 is the next base revision: the channel enable of release 1.1
is in rtl/, model/ and tb/, and the flow lays the block out from it. Function
and port behaviour are those of 1.1, and the synthesized netlist was proved
equivalent to that of 1.1's patched RTL. The three channel enable tests now
run inside the twelve runs of the design's bench (ring, short_packets and
long_frames), so they bind at a release and run in sign-off's gate-level
simulation, and an extra bench runs the register and traffic tests at
N_TRIB = 20. For the parent nothing changes at the pins: the LEF is byte for
byte that of 1.1 (integration notes, Release 1.2).

Two settings of the flow changed, each with its reason from a report of run
P1 (`runs/r15_release_1_2.rst`): the ECO stage repairs hold under a 3 ps
margin, since sign-off read a 0.17 ps hold miss where the stage's own
extraction read +1.1 ps, and the floorplan keeps the frozen core, since
the new cells would have widened it by three sites.

Closed in release 1.2:

- The enable tests are in the design's bench and in gate-level simulation.
- The write window is judged against the window that the specification's
  stage counts give, 3.76 ns wide, and a write taking effect 3 core cycles
  late or early fails (`make enable-window-test`).
- A toggled channel with its reference word after its first byte's word is
  reached inside windows (channel 4, alignment 8).
- The N_TRIB = 20 bench runs the enable traffic as well as the register
  checks.
- Of the seven 1.0-logic survivors of 1.1's focused mutant run, four are
  caught by new steps; the reset step with ring_clk stopped now fails on its
  fault; an assertion at the ports holds that no enabled active calendar
  entry names a tributary of N_TRIB or more.
- The ECO stage's fill list holds every Vt.

Power baseline of release 1.2, from run S4's sign-off power at TT on the
workload run (`make power-breakdown`, `runs/r16_power_baseline.rst`):

| Part | mW | Share |
|---|---|---|
| SRAM macros: 8 fakeram_256x128, 2 + 2 register files | 38.35, 26.99 | 63.0% |
| Register clock pins (18,951 flops) | 17.60 | 17.0% |
| Registers, data and leakage | 5.54 | 5.3% |
| core_clk tree (422 buffers) and its 52 clock gates | 7.79, 0.08 | 7.6% |
| Lane and ring clock networks | 0.40 | 0.4% |
| Combinational logic, synthesized and added by the flow | 5.36, 1.50 | 6.6% |
| Hold buffers (747) | 0.12 | 0.1% |
| Leakage, included above: macros, LVT, RVT, SLVT cells | 1.547, 0.057, 0.004, 0.030 | 1.6% |
| Total | 103.73 | |

By unit, the buffer banks draw 43.7 mW, the statistics 15.2 mW, the
delineator 10.9 mW, the page link and descriptor register files 6.9 mW
each, the slot demultiplexer 4.2 mW, the assembler and the scheduler 3.1 mW
each, the framer 2.3 mW and each lane 0.55 mW. Glitches and any activity
window are left out, and the SRAM figures are estimates.

Open in release 1.2:

- The cut queue's two-cut enable stuck at 1 survives in every draw; it
  needs four cuts waiting, which no run reaches.
- The other survivors of the 1.0 draw, the 1.1 focused run and the 1.2
  draw cannot be seen at the ports; the verification plan's Mutant
  survivors gives the reason for each. Among them is `in_trib < N_TRIB`
  stuck at 1, whose condition the calendar assertion holds.
- The window check does not resolve a write one or two core cycles late or
  up to three early, since the simulator never resolves a synchronizer
  late, and no lane skew is applied while a write is in flight. DISCARDS
  never wraps, and the N_TRIB = 20 bench does not run enable_workload.
- 747 hold buffers, 486 of them on short functional paths between gated
  and free branches of the core tree.
- The repair on extracted wires after detailed routing placed 67 HB
  delay cells (53 hold buffers, 14 lane input buffers), which the flow's
  DONT_USE_CELLS bars; they pass every sign-off check and were left.
- The twelve runs took 32.0 s together in S4 on a loaded machine (22.9 s
  alone), within sign-off's 40 s but above the 30 s that design.json gives
  for the bench.
- Carried from 1.0: the DRC deck runs on 94 of the die's 468 windows per
  run; the SRAM masters have no layout in the kit and typical-only timing
  views; sign-off charges each register file 6.75 mW and each buffer macro
  4.79 mW (Liberty plus the requirements' figures), on which the IR and
  power figures rest.

## Release 1.4

Release 1.4 is the base revision for metal-only changes. The flow places
109 spare groups after the macros and before the taps, each with two
inverters, a buffer, two NAND2, two NOR2, AOI22, OAI21, XOR2, AO22 (the
kit has no 2:1 multiplexer), a scan flop on core_clk and a tie-low cell,
all LVT and FIRM (`flow/spares.tcl`). Groups stand on a grid of 19.5 x
18.6 um, in a column down each channel between macros and in two staggered
columns in the west strip. The stitch leaves the spare flops off the 13
chains, and they become dont_touch right after the clock tree is built.
`make views` adds the spare list (`gfprx_spares.csv`), and the integration
notes say what 1.4 changes for the parent: nothing at the pins, and new
base layers. Figures come from S6 at commit c7a53d7 and from T1, whose
layout S6 rebuilt bit for bit (`runs/r18_release_1_4.rst`).

| Spare figure (S6 layout) | Value |
|---|---|
| Groups, cells, area | 109, 1,417, 162.1 um2 |
| Spare flops, on no chain | 109 |
| Utilization at the floorplan | 55.80% (1.3: 55.46%) |
| Farthest cell from a spare of each kind | 14.35 um (lane 3 strip), bar 15 um |
| Power of the spares at TT | 0.147 mW, 0.145 mW of it at the flops' clock pins |
| Extra hold buffers against 1.3 | 144 (408 functional, limit 486) |

Closed in release 1.4:

- Review rows DR-S1 to DR-S4, each with its test (design review record).
  The plan's single east-edge group per lane strip left the write pointer
  synchronizers up to 20 um from a spare flop in trial P1, so the strips
  carry two staggered columns of full groups on core_clk instead.
- Sign-off's logic group on the first placed database with spares (run L1,
  `make signoff-logic-placed`) found every spare flop's clock pin
  unconnected; after the fix (L2) it passed with no [[allow]] entry.
- The enable mutant draw passes (159 caught, 80 equivalent, 2 out of reach
  with their reasons, none surviving) with the new reset_sweep run, and is
  part of `make signoff`.
- The random-start lockstep passes: the harness holds both revisions'
  assertions off until the first reset ends.

Open in release 1.4:

- rehunt_close fails on the locked model, which is listed with its figure
  in signoff/pending; the verification plan gives the model's correction.
- No metal-only change has yet been made with the spares, and the 15 um
  figure is a straight line between cell centres, not a route.
- The hold buffer count rose from 646 to 790 with the 109 new core_clk
  sinks.
- Carried from 1.3: the equivalence tool cannot prove 1.3 equal to 1.2
  (the lockstep stands in), the stats register files are open 37.5% of the
  cycles, the DRC deck samples 94 of 468 windows, and the SRAM views are
  typical only.

## Releases kept

| Release | Commit | Rebuild |
|---|---|---|
| 1.4 (not signed off: rehunt-close) | bb1af66 | `make signoff SIGNOFF_ARGS=--release` (views in build/views) |
| 1.3 | 9f4b769 | `git checkout 9f4b769 && make signoff SIGNOFF_ARGS=--release` (views in build/views) |
| 1.2 | a2b459a | `git checkout a2b459a && make signoff SIGNOFF_ARGS=--release` (views in build/views) |
| 1.1 | 4f7372c | `git checkout 4f7372c && make views`, which builds 1.0.1 and then the ECO's hand-off set in build/eco1/views; `make signoff` signs off both |
| 1.0.1 | a22c532 | `git checkout a22c532 && make signoff SIGNOFF_ARGS=--release` |

## Release 1.1

Release 1.1 added a per-channel enable: CHANNEL_ENABLE (0021) stops a
channel's client packets whole while its framer and delineator keep
running, and DISCARDS (000D) counts the packets so discarded (interface
description, Channel enable). It was made as an ECO on the routed 1.0
database, with 263 cells added and none removed, resized or moved, and 424
nets routed again (`runs/r14_eco1_channel_enable.rst`). Run E2, `make
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 0609e46, ended in
SIGNOFF PASS at both gfprx and gfprx_eco1. Its RTL patches, ECO scripts and
sign-off configuration left main with release 1.2 and stay at commit
4f7372c.

## Release 1.0.1

Release 1.0.1 is the layout L16 of release 1.0, rebuilt from a clean
checkout. Release 1.0 (commit 18da23d) stopped at global route when built in
an empty build folder, because the stage copied a report that the router
writes only with overflow left. In 1.0.1 every stage clears the stock flow's
results, reports and logs of itself and the stages after it before it runs,
and global route takes its congestion table from the stage log, which holds
it on every run. No RTL, constraint or layout setting changed.

Release run R2, `make signoff SIGNOFF_ARGS=--release` in a fresh clone of
commit a22c532 with an empty build folder, took 46 min 49 s and ended in
`SIGNOFF PASS gfprx: 28 passed`, with the project's own checks passing. Its
layout is bit for bit that of S3 and every figure equals S3's
(`runs/r13_release_1_0_1.rst`).

Release 1.0 is the layout L16 of commit 538f730 and the RTL of f4fb7b9,
signed off by run S3. It holds the RTL and its testbench, the constraints of
both modes, the flow from synthesis to GDS with its ECO stage, and the
scripts that build the hand-off set. `make signoff` rebuilds every stage
and runs the sign-off command and the project's own checks; `make views` builds the GDS, LEF, a Liberty model for each mode at
SS and FF, the routed netlist, SPEF at each corner, the SDC of each mode,
the per-lane report and the checksum list. The integration notes give what
the parent must hold.

Closed in release 1.0: the lane clock slew and insertion over every sink,
the V0.M1.AUX.3 marker (signals now route from M2), the block's 1% share of
the IR drop, hold buffers cut from 2,849 to 695 by ordering the scan chains
by clock leaf, and the scan and reset checks on the final netlist.

Open:

- The DRC deck of the sign-off command runs on 94 of the die's 468 windows
  per run, so the rest of the die is sampled, not checked.
- 495 of the 695 hold buffers of L16 sit on short functional paths
  between gated and free branches of the core tree, which the tree builder
  balances only coarsely; they were not attacked.
- Three mutant survivors, and one reset step (ring_clk stopped across
  rst_n) that was not seen to fail on its fault, are listed in the
  verification plan.
- The SRAM masters have no layout in the kit, so their cells in the GDS
  are empty.
- The register files are charged 5.8 mW each in sign-off's power (Liberty
  plus the requirements' 0.9 mW), against the requirements' estimate of
  0.9 mW; the IR figures rest on that and on typical-only SRAM views.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan |
| `rtl/` | RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros and the clock gate cell, for simulation |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan and report scripts, flow settings |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `tools/` | the commands of synthesis, place and route, simulation and equivalence, with their versions (see `tools/README.rst`) |
| `runs/` | table and records of the runs |

## Building and testing

Test command: `make ci`

It runs the model loop check, the sign-off function checks (bench,
coverage, mutants, with the N_TRIB = 20 bench), the flow through global
placement with its constraint, macro and grid checks, equivalence of the
placed netlist with the RTL, the early constraint check, the floorplan
check, the scan shift simulation and the reset X check. On a clean clone of
commit 57f1c14 with an empty HOME it passed in 15 min 21 s, with run S4
sharing the machine.

`make gds` builds the routed block from committed files, through the ECO
stage on the routed database, and `make views` the hand-off set with the
timing model check and the per-lane report. `make signoff` runs the whole
sign-off and then the project's own checks: the timing model check and its
fault test, the clock and lane report at SS and FF and its fault test, the
write window fault test of the channel enable, the floorplan check with
its spare figures on the final database, the scan shift simulation
and the four-state reset check on the final routed netlist, the hold buffer
count and its fault test, the power breakdown and its fault test, the spare
table, the
lockstep against release 1.2 with two random starts and its fault test, the
enable mutant draw, and the re-hunt run 25 frames apart (`make
rehunt-close`), which fails on the locked model and is listed in
signoff/pending.
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. `make
rtl-equivalence REFERENCE_RTL=folder` compares the synthesized netlist with
another revision's RTL.

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator
and the tools named in `tools/README.rst`.
