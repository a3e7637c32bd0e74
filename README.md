# gfprx

gfprx is the receive mapper of a transport line-card framer. It takes one
100G ODUC slice from the line-side FEC decoder on four source-synchronous
32-bit lanes, finds the ODUC frame and multiframe, demultiplexes the
tributary slots by a calendar with GMP, frames each ODUflex tributary,
delineates its GFP-F frames and delivers the client packets of N_TRIB
channels as one 128-bit valid/ready burst stream. It is built in ASAP7 for a
core clock of 1.0625 GHz as one flat block with 12 SRAM macros, and the
400G framer places four copies. Release 2.0 adds a 1.2 GHz speed grade on
the same layout.

![Routed gfprx, standard cells coloured by unit over the macros: buffer
macro pairs along the north edge, lane regions on the west strip, two-port
macros on the south edge](doc/images/gfprx_routed.png)

The picture is the routed block of the release 2.0 sources with the
repairs at 1.0625 GHz (run S15), drawn by `make picture-routed` with the
standard cells of each unit in their own colour; the buffer, page-link and
descriptor wrappers count as the assembler. Clock, repair and hold buffers
carry no unit name and stay dark. Each white cross is a group of spare
cells. The picture of release 1.5's layout, the routed 1.4 block with 27
short nets on M2 and M3 added, is the one of commit abf644e.

## Status

**Current release: 1.5 (sticky alignment loss and metal revision, a
metal-only change on 1.4.1), signed off by runs S10 and R11.** STATUS bit
21 and the CONFIG revision (bits 11:8 = 1) were patches in eco/ on a copy
of the 1.4.1 sources, and the ECO stage mapped them onto 12 spare cells of
the routed 1.4.1 database, routing the table's 27 nets on M2 and M3 alone.
No cell is added, removed, moved or resized, and only the V1, M2, V2 and M3
masks differ from 1.4.1's. Run S10, `make signoff SIGNOFF_ARGS=--record` in
a fresh clone of commit e993903 beside the lock folder with an empty build
folder, ended in `SIGNOFF PASS gfprx: 28 passed` and `SIGNOFF PASS
gfprx_eco2: 29 passed` in 100 min 37 s with every own check of both levels
passing. Release run R11, `make signoff SIGNOFF_ARGS=--release` in a fresh
clone of commit 50ad589 the same way, ended in `SIGNOFF PASS gfprx: 29
passed` and `SIGNOFF PASS gfprx_eco2: 30 passed` (lock and record compared
at both) in 101 min 47 s with every own check passing and S10's layouts
byte for byte. The frozen table names M1 as unchanged; the 27 new VIA12 on
cell pins, which sign-off counts as M1 changes of their nets, are named in
its `except` list with the reason, and the GDS comparison shows the M1 mask
unchanged (ECO record in runs/). Release 1.5 is rebuilt with `git checkout
50ad589 && make signoff SIGNOFF_ARGS=--release`, and earlier releases with
the commands in the [release notes](doc/release_notes.rst), which give
every release with its runs and commits.

Closed in 1.5 (S10, R11): the metal-only change itself, with sign-off's
equivalence of the ECO netlist with the patched copy, the frozen table and
goals, and the own checks on both final netlists in `make signoff`.

**Head: the sources of release 2.0 with three repairs, laid out again at
1.0625 GHz; the 1.2 GHz grade is not closed.** Release 2.0 is to be one
layout that meets core_clk at 1.2 GHz (833.33 ps) and still serves the
1.0625 GHz framer, on the frozen outline, pins, macro placement and power
grid. Step 1 folded release 1.5 into rtl/, model/ and tb_power/ (STATUS
bit 21 an ordinary scan flop, CONFIG revision 2) and made the constraints
serve both grades from one period variable, with the budgets on core_clk
scaled by the period (specification, Timing budget). The sign-off
configurations are `gfprx` (1.0625 GHz, the limits locked since 1.0) and
`gfprx_1200` (the 1.2 GHz limits).

The repairs (commits 23bddfa and 0e7bf24) mend three defects of the step 1
sources seen at the ports: GMP took stuff words as data after a relock in
mid-multiframe on a tributary whose Cm is below P_t, a reset of the ring
domain alone (rst_n while core_clk is held) lost the next register access
or repeated the last one, and the same reset with the lane clocks running
let packets out with wrong bytes. Six runs of the project's bench show each
defect on the RTL of abf644e and pass after the mend, and the lockstep
against release 1.5's RTL holds every other run cycle for cycle
(verification plan, Release 2.0, repairs). The block was laid out again
by a new run of the flow, whose ECO stage on the routed database now also
repairs setup under 55 ps. Run S15, `make signoff` in
a fresh clone of commit 4e79506 beside the lock folder with an empty build
folder, ended in `SIGNOFF FAIL gfprx (not signed off): 28 passed; failed:
record` in 147 min 32 s on a shared machine. Setup at SS is +60.0 ps and
372 functional hold buffers stay under the limit of 486, the two figures
that the step 1 baseline (run S11) missed. The record fails on two figures
that moved with the new layout, 1,325 endpoints under timing exceptions
against 1,273 within 2% and 642,225 um of wire, 2.40% above release 1.4's,
and on the pending row of S11's setup miss, which no longer fails. Both
figures are now listed in `signoff/pending` and that row is removed;
sign-off was not run again with that file. Every own check passed but the enable mutant draw,
whose list still held the LANE_RESETS counter gate's reset term as
equivalent: the core's view of a lane reset now falls at once with rst_n,
so the count lands ahead of the core's reset, and run reset_lanes catches
the mutant. The entry is removed, and the draw passed alone on the same
sources (run EM1: 241 mutants, 160 caught, 79 equivalent, 2 out of
reach).

The 1.2 GHz grade was measured in step 1: on the routed 1.4.1 layout (run
G1) sign-off's timing of `gfprx_1200` failed at three endpoints by 8.8 ps
at most, and the block took 61.53 mW on the workload at 1.2 GHz against
58.28 mW. On the new layout, made at 1.0625 GHz, it fails at 49 endpoints
by 37.9 ps at most, in the statistics write data, the GFP-F header chain,
calendar and GMP, the assembler and the ring counters (run G3), with hold,
ports, crossing bounds, clocks and constraints passing. The classes of the
failing paths of G1 and G2, their causes and the proposed fixes are in the
step 1 run record, none of those fixes needing RTL retiming. G3's classes
are in the repairs' record, and its new classes (statistics, assembler,
ring counters) have no proposed fix yet.

Open:

- The 1.2 GHz grade is measured, not closed. Closure (step 2) follows a
  plan made from runs G1 and G2 and reviewed before work starts.
- The power goals of the 1.2 GHz grade come with its closure plan, and
  until then `gfprx_1200` has none.
- Sign-off's record of release 1.4 fails on two figures of the new layout
  (run S15), listed in `signoff/pending`: 1,325 endpoints under timing
  exceptions against 1,273 within 2%, and 2.40% more wire. The repairs'
  crossings and the new run of the flow move them; neither was broken down
  further. The sign-off of the release 2.0 layout writes the record anew.
- The 1.2 GHz grade's rows in `signoff/pending`: its timing on the new
  layout (run G3), and the locked bench's run test=reset at 833.33 ps
  (below), which was not run again on the repaired RTL.
- The repairs' runs are extra benches, so gate-level simulation does not
  run them, and they do not bind at a release. No run loses a JC while the
  multiframe is unlocked; the relock runs check that what passes after a
  relock is right, not that a tributary with Cm below P_t passes nothing
  until the next multiframe start. domain_lanes moves the model past each
  hold by the lane receiver's stage counts, and keeps its holds about
  20 us apart, since holds 11.6 us apart failed on a cut that the model's
  window did not allow (not shown to be the model's). A hold of core_clk
  that begins after the core has clocked through a lane reset but before
  that lane's release lets the lane start inside the hold, and its FIFO
  then overflows as in any hold with the lanes running; no run covers it.
- The locked bench's run test=reset misses at 833.33 ps: its last phase
  seeds a new stream from elapsed lane cycles, and that stream's false
  GFP-F header outlasts the ten-frame limit, with the RTL following the
  model cycle for cycle (run RD1). The correction is the bench owner's.
- In release 1.5 the new runs are extra benches, so sign-off's gate-level
  simulation ran the locked bench on the ECO netlist, not them. At the head
  they stand in the shared extra benches, which coverage and mutants count
  and gate-level simulation does not run. The distance over unused spares
  after the 1.5 ECO is 20.93 um in the core, a note rather than a bar.
- No run has a dropped frame or a delineation loss in the frames where the
  DUT may lead the model after a relock, so the model gives those ranges no
  allowance there.
- Sign-off's mutant check builds the design at N_TRIB = 8 only, so its
  N_TRIB = 20 extra bench runs judge 8 channels. The project's enable
  mutant draw builds each run at its own size.
- Carried: 1.3 is not proved equal to 1.2 (the lockstep stands in), the
  DRC deck samples 94 of 468 windows, the SRAM views are typical only, so
  paths through the macros are estimates, and the statistics register files
  stay open 37.5% of cycles.

## Targets and results

Figures of 1.4.1 come from run S8 (commit d179f92), whose layout is that of
run S6 of release 1.4 bit for bit, and whose own reports equal S6's; run
S10 rebuilt them bit for bit. Figures of 1.5 come from S10's sign-off of
gfprx_eco2 and its own checks on the ECO database, with a metal-only
change: no cell added, removed, moved or resized, 27 nets rerouted (at most
the table's 27), masks V1, M2, V2 and M3 only. Clock and lane
figures come from the project's clock report on that layout and its
extracted SPEF at each corner. The power and hold buffer goals are those of
release 1.3.

| Target | Required | Measured, 1.4.1 (run S8, commit d179f92) | 1.5 (run S10, gfprx_eco2) | 2.0 with the repairs at 1.0625 GHz (run S15) |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | positive | +67.2 ps | +67.2 ps | +60.0 ps |
| Setup in shift | positive | +239.6 ps (SS) | +239.6 ps (SS) | +228.3 ps (SS) |
| Hold at SS and FF, both modes | positive | +7.0 ps (func and shift FF), +26.3 ps (SS) | +7.0 ps (FF), +26.3 ps (SS) | +6.9 ps (func FF), +5.1 ps (shift FF), +27.2 ps (SS) |
| core_clk skew, insertion | 80 ps, 350 ps | SS 54.1 ps, 280.0 ps; FF 30.4 ps, 165.5 ps | as 1.4.1 | SS 55.8 ps, 282.4 ps; FF 35.9 ps, 167.4 ps |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 2.0 to 3.5 ps / 2.2 to 3.4 ps | as 1.4.1 | 1.3 to 2.9 ps / 1.3 to 3.1 ps |
| Lane insertion at the capture flops, SS / FF | 120 ps | 88.4 to 91.0 ps / 56.6 to 58.9 ps | as 1.4.1 | 91.2 to 93.4 ps / 58.8 to 60.8 ps |
| Lane insertion over all 585 sinks, SS / FF | 120 ps | 100.1 to 102.3 ps / 62.7 to 64.5 ps | as 1.4.1 | 98.5 to 104.6 ps / 61.9 to 68.3 ps (590 sinks) |
| Lane window slack, setup and hold, SS / FF | positive | at least 183.4 and 208.8 ps / 214.7 and 208.3 ps | as 1.4.1 | at least 160.3 and 212.2 ps / 206.0 and 206.3 ps |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes | run deskew passes | run deskew passes |
| Throughput, workload run | 100% | 100%, 84,293 cycles | 100%, 84,293 cycles | 100%, 84,293 cycles |
| SLVT share | at most 35% | 2.45% | 2.45% (no cell changed) | 2.58% |
| Static IR drop per rail | 2% (block share 1%) | VDD 0.32%, VSS 0.44% | VDD 0.32%, VSS 0.44% | VDD 0.34%, VSS 0.44% |
| Clock slew at TT | 60 ps | 49.7 ps | 49.7 ps | 54.3 ps |
| DRC | no marker beyond a stock block's | 0 in the 94 windows | 0 in the 94 windows | 0 in the 94 windows |
| Routing, LVS, antenna | clean | as 1.2: 0 router violations, 0 opens and shorts, LVS passes, no antenna rules in the kit | 0 router violations, 0 opens and shorts, LVS passes | 0 router violations, 0 opens and shorts, LVS passes |
| Utilization | 56% at the floorplan | 55.80% at the floorplan, 57.21% routed | as 1.4.1 (no cell added) | 55.82% at the floorplan, 57.24% routed |
| Outline | 3:2, long edges north and south | die 257.58 x 171.99 um, core 253.26 x 167.67 um, as frozen | as frozen (frozen check: 0 changes) | as frozen |
| Size | about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 60,740 (the netlist of 1.3); 1,417 spare cells added by the floorplan | the routed cells of 1.4.1, none added; patched copy synthesized alone 60,665; 12 of the 1,417 spares used | 60,960 synthesized (sign-off's count), 67,931 placed with the spares |
| Coverage | 90% lines and branches | 99.88% lines, 99.68% branches | 99.88% lines, 99.68% branches (patched copy) | 99.88% lines, 99.68% branches |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 80% (16 of 20), the draw of 1.3 | 86.7% (26 of 30), 75% (15 of 20), the patched copy's draw | 90.0%, 80.0% control |
| Gate-level simulation, equivalence | pass | 12 runs on both netlists, spares present; routed netlist equal to the synthesized one | 12 runs on both netlists; ECO netlist equal to the patched copy's synthesized one | 24 items on both netlists; routed netlist equal to the synthesized one, and to the RTL with 5 of 58,809 points on random cycles |
| Timing models against the routed netlist | within 2% of the period | worst difference under 1 ps | worst difference under 1 ps | pass, each mode and corner |
| Power on the workload at TT | at most 72.6 mW | 58.28 mW, 26.07 mW of it in the macros | 58.28 mW | 58.23 mW, 26.07 mW of it in the macros |
| Standard-cell power (block less macros) | at most 34.6 mW | 32.21 mW | 32.21 mW | 32.15 mW |
| Functional hold buffers | at most 486 | 408 | 408 (none added) | 372 |

The last column is the layout of the release 2.0 sources with the repairs
at 1.0625 GHz, run S15 (commit 4e79506), from its sign-off and own checks;
it is no release. Clock and lane figures come from the project's clock
report on that layout. Its misses, two figures of sign-off's record, are
listed in `signoff/pending`. The sign-off figures are in
`runs/signoff.csv`: gfprx's recorded by S6 and written again unchanged by
S8 and S10, gfprx_eco2's recorded by S10.
Every run is listed in `runs/runs.rst` with its record.

## Building and testing

Test command: `make ci`

It runs the model loop check, the check of the 1.2 GHz design description,
the sign-off function checks (bench, coverage, mutants, with the
N_TRIB = 20 bench), the flow through global placement with its constraint,
macro and grid checks, equivalence of the placed netlist with the RTL, the
early constraint check, the floorplan check, the scan shift simulation and
the reset X check. On a clean clone of commit 4e79506 with an empty HOME it
passed in 61 min 53 s, with the function checks on 12 threads, on a
machine shared with run S15 and the enable mutant draw; a clean
clone of 8976f85, before the repairs' six runs joined the extra benches,
took 22 min 32 s alone.

`make gds` builds the routed block from committed files, through the ECO
stage on the routed database, and `make views` the hand-off set with the
timing model check and the per-lane report. `make signoff` runs the whole
sign-off of gfprx (`signoff/gfprx.toml`) on the final database, with the
project's own checks beside it: the timing models, the clock and lane
report at SS and FF (port registers within 5% of the core period), the
floorplan check with its spare figures, scan shift and the four-state
reset check, the hold buffer count, the lockstep against release 1.5's RTL
at revision 2 with two random starts (the six runs of the repairs must
differ from it, every other run match it), the write window fault test,
the enable mutant draw, the cut count faults, the STATUS bit 21 and
revision fault cases (`make alignment-fault-test`), the revision run at
N_TRIB = 20 (`make size-bench`) and the check of the 1.2 GHz design
description (`make grade-design-check`). The power
breakdown, the spare table and the early power count follow sign-off. The
timing model check, clock report, hold buffer count, power breakdown, early
power count and lockstep each have a fault test. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

The make variable `CORE_PERIOD_PS` (941.18 by default) gives the core_clk
period in ps to the constraints of every stage and enters every stage's
stamp, so `make gds CORE_PERIOD_PS=833.33`, or any other target with it,
builds at the 1.2 GHz grade from synthesis on, and a change of grade in one
build folder redoes the layout. `signoff run
signoff/gfprx_1200.toml` signs a final database off against the 1.2 GHz
limits (`-D build=FOLDER -D layout=FOLDER/final/gfprx.def` for another
build folder). `make grade-timing`, `make grade-power` and `make
grade-bench` (with `GRADE_BUILD=FOLDER`) run its timing, power and bench on
a build folder's layout, each in its own output folder, and `make
grade-classes` and `make place-classes` put the failing endpoints of the
grade in classes with their worst paths, on the routed database that
sign-off read or on the placement.

The layout of the repaired sources needs no metal-only change, and their
RTL differs from release 1.5's on purpose, so the metal-only ECO scripts
(flow/metal_eco.tcl, metal_eco_route.tcl, metal_eco_splice.tcl,
metal_eco_wires.tcl, metal_eco_report.tcl, scripts/gds_layers.py, with
tests/metal_eco_fault.sh, tests/gds_layers_fault.sh and
tests/cases/metal_eco_table.tcl) and the fold's fault test
(tests/fold_points.py) stay in the tree outside the build and CI. They run
at commit abf644e: `git checkout abf644e && make metal-eco-test` for the
metal-only fault tests (`make metal-eco ECO_TABLE=FILE` and its companions
for a fix), and `make fold-equivalence fold-equivalence-test` for the fold.

`make model-ranges` compares every counter range of every run under release
1.4's model and model/, and `make rtl-equivalence REFERENCE_RTL=folder`
compares the synthesized netlist with another revision's RTL.

## Tools

The project needs make, Python 3 and Tcl, the installed sign-off command
`signoff`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and the tools named in `tools/README.rst`. `signoff` is the
project's sign-off, and only a `make signoff` run that ends in SIGNOFF PASS
with every own check passing signs a release off. Until then each miss
is listed in signoff/pending with its figure.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, verification plan, release notes |
| `rtl/` | RTL, one module per file |
| `macros/` | behavioural models of the SRAM macros and the clock gate cell, for simulation |
| `model/`, `tb/`, `tb_power/` | reference model, self-checking testbench and the extra bench for the gated logic and STATUS bit 21 |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan and report scripts, flow settings |
| `signoff/` | sign-off configurations of both speed grades, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `tools/` | the commands of synthesis, place and route, simulation and equivalence, with their versions (see `tools/README.rst`) |
| `runs/` | table and records of the runs |
