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

The picture is the routed block of sign-off run S3 (layout L16, flow of
commit 538f730), drawn by `make picture-routed` with the standard cells of
each unit in their own colour; the buffer, page-link and descriptor wrappers
count as the assembler. Clock, repair and hold buffers carry no unit name
and stay dark.

**Signed off.** Run S3, a whole `make signoff SIGNOFF_ARGS=--record` from
commit 0746ad5, ended in `SIGNOFF PASS gfprx: 28 passed` (not applicable:
frozen, antenna, rebuilt, levels, faults, record), and the project's own
timing model check, clock and lane report, scan shift simulation and
four-state reset check passed in the same run. The release run R1,
`signoff run --release` from commit eec1810 on the same layout, also ended
in `SIGNOFF PASS gfprx: 29 passed`, with its figures within the recorded
ones, and release run R2 of 1.0.1 rebuilt the same layout from a fresh
clone and passed with the same figures. Release 1.1, the channel enable
made as an ECO on that layout, is signed off by run E2, which rebuilt both
from a fresh clone and ended in SIGNOFF PASS at gfprx and gfprx_eco1. The RTL is frozen (see the
specification's Sizing section).

## Targets and results

The 1.0 figures come from sign-off run S3 on layout L16, and the 1.1 figures
from run E2 on the ECO's layout, unless another source is named. Clock and
lane figures come from the project's clock report on each layout and its
extracted SPEF at each corner.

| Target | Required | Measured, 1.0 | Measured, 1.1 |
|---|---|---|---|
| Setup at SS with 5% OCV, func | positive | +34.6 ps | +26.5 ps |
| Setup in shift | positive | +287.7 ps (SS) | +288.6 ps (SS) |
| Hold at SS and FF, both modes | positive | +5.2 ps (shift FF), +6.7 ps (func FF), +28.9 ps (SS) | as 1.0 |
| core_clk skew, insertion | 80 ps, 350 ps | SS 31.8 ps, 237.5 ps; FF 32.4 ps, 149.6 ps | SS 32.3 ps, 237.7 ps; FF 32.3 ps, 149.7 ps |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 1.6 to 2.3 ps / 1.8 to 2.5 ps | as 1.0 |
| Lane insertion at the capture flops, SS / FF | 120 ps | 86.0 to 90.1 ps / 55.0 to 58.1 ps | as 1.0 |
| Lane insertion over all 585 sinks, SS / FF | 120 ps | 95.9 to 103.6 ps / 60.7 to 65.4 ps | as 1.0 |
| Lane window slack, setup and hold, SS / FF | positive | at least 158.8 and 204.1 ps / 205.0 and 206.3 ps | as 1.0 |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes | run deskew passes |
| Throughput, workload run | 100% | 100% | 100% (all channels enabled); one channel disabled: all other bytes delivered |
| SLVT share | at most 35% | 2.04% | 2.13% |
| Static IR drop per rail | 2% (block share 1%) | VDD 0.69%, VSS 0.93% | VDD 0.69%, VSS 0.93% |
| Clock slew at TT | 60 ps | 53.4 ps | 53.4 ps (new leaves 12.1 and 22.3 ps) |
| DRC | no marker beyond a stock block's | 0 in the 94 windows the deck ran | 0 in the 94 windows the deck ran |
| Routing, LVS, antenna | clean | 0 router violations, 0 opens and shorts; LVS passes; no antenna rules in the kit | 0 router violations; LVS passes |
| Utilization | 56% at the floorplan | 56.0% at the floorplan, 57.28% routed | 57.36% routed |
| Outline | 3:2, long edges north and south | die 257.58 x 171.99 um, core 253.26 x 167.67 um | unchanged (frozen check) |
| Size | estimate of about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 63,047 standard cells in the synthesized netlist at N_TRIB = 8, the smallest allowed (sign-off's synth_cells; the 12 macros are not counted) | 63,110 standard cells in the synthesized patched netlist |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches | 99.76% lines, 99.52% branches (99.6% and 99.4% by the design's bench alone) |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), 80% (16 of 20) | 90% (27 of 30), 80% (16 of 20) with the new tests; 75% of control by the design's bench alone |
| Gate-level simulation, equivalence | pass | 12 runs from four starts on both netlists; routed netlist equal to the synthesized one | 12 runs from four starts on both netlists, the 3 new tests on the routed netlist; routed netlist equal to the patched synthesis |
| Timing models against the routed netlist | within 2% of the period | worst difference under 1 ps, func and shift at SS and FF | worst difference under 1 ps |
| Power on the workload at TT | (reported) | 103.7 mW, 65.3 mW of it in the macros | 103.8 mW |

The whole table of sign-off figures is `runs/signoff.csv`, recorded by S3.
Runs are listed in `runs/runs.rst`, with a record of each.

## Release 1.1

Release 1.1 adds a per-channel enable: CHANNEL_ENABLE (0021) stops a
channel's client packets whole while its framer and delineator keep
running, and DISCARDS (000D) counts the packets so discarded (interface
description, Channel enable). It is made as an ECO on the routed 1.0
database. rtl/, tb/ and the 1.0 flow are unchanged, so `make` still builds
release 1.0.1; `eco/` holds the RTL, model and testbench changes as patches,
which make applies to a copy, and the ECO's own logic. `make eco1` adds that
logic to the 1.0 final database with new cells only, routes the new and
changed nets incrementally and checks the result with the 1.0 ECO stage's
queries. `signoff/gfprx_eco1.toml` signs it off with the same limits and a
[frozen] table against the 1.0 database.

| ECO size (sign-off's frozen check) | |
|---|---|
| Cells added | 263 (41 registers, 215 other cells of the ECO logic, 2 clock leaf buffers, 2 scan enable buffers, 3 tap buffers) |
| Cells removed, resized, moved | 0, 0, 0 |
| Nets routed again | 424 |
| Placement, pins, pin order, outline | unchanged |

Filler and decap cells are not counted: 305 were removed under the new
cells and 260 were added in the gaps left.

Run E2, `make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit
0609e46 with an empty build folder, rebuilt 1.0 and the ECO and ended in
SIGNOFF PASS at both gfprx and gfprx_eco1, with the project's own checks
passing on both final netlists (`runs/r14_eco1_channel_enable.rst`).

Open in release 1.1, besides the items of 1.0:

- The design's bench holds the twelve 1.0 runs, the most that sign-off
  takes, so the three new tests stand in extra benches. They count for
  coverage and mutants but not at a release, and sign-off's gate-level runs
  leave them out; the project runs them on the ECO's routed netlist instead.
  At N_TRIB = 20 only the register test runs.
- The write window is judged at the ports. The RTL switched 9 to 20 ns
  after the request's first byte, inside bounds wide enough that a write
  taking effect up to about 28 ns later or 35 ns sooner would still pass,
  and the case where the reference word comes after the first byte's word is
  not exercised. DISCARDS wrapping is not reached in simulation.
- In a mutant run focused on the modules that the ECO changes, one mutant
  of the new logic survives (the tributary range check of the enable
  select, which the calendar never exercises), and seven mutants of the 1.0
  logic of those modules survive; no test targets them yet.
- The 1.0 ECO stage lists only LVT fill cells, which would stop its filler
  placement if it ever repaired timing on a layout with mixed Vt; it has
  not needed to on L16 and is left as it is.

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
| `eco/` | release 1.1: the RTL, model and testbench patches of the channel enable ECO, and its logic on the 1.0 nets |
| `signoff/` | sign-off configurations of 1.0 and the ECO, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `tools/` | the commands of synthesis, place and route, simulation and equivalence, with their versions (see `tools/README.rst`) |
| `runs/` | table and records of the runs |

## Building and testing

Test command: `make ci`

It runs the model loop check, the sign-off function checks (bench, coverage,
mutants) of release 1.0 and of the patched copy of release 1.1, the flow
through global placement with its constraint, macro and grid checks,
equivalence of the placed netlist with the RTL, the early constraint check,
the floorplan check, the scan shift simulation and the reset X check. On a
clean clone of commit 0609e46 with an empty HOME it passed in 21 min 8 s,
with a sign-off run of the ECO sharing the machine.

`make gds` builds the routed block from committed files, through the ECO
stage on the routed database, and `make views` the hand-off set with the
timing model check and the per-lane report. `make signoff` runs the whole
sign-off and then the project's own checks: the timing model check and its
fault test, the clock and lane report at SS and FF and its fault test, and
the scan shift simulation and the four-state reset check on the final
routed netlist. It then does the same for release 1.1 with
`signoff/gfprx_eco1.toml`, adding the ECO's leaf and scan hop report, its
fault test and the three new tests on the ECO's routed netlist. `make eco1`
builds the ECO's layout, `make eco1-gds` its GDS and `make views` also the
1.1 hand-off set in the build's eco1/views folder. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator
and the tools named in `tools/README.rst`.
