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
clone and passed with the same figures. The RTL is frozen (see the
specification's Sizing section).

## Targets and results

Figures of sign-off run S3 on layout L16 unless another source is named.
Clock and lane figures come from the project's clock report on the same
layout and its extracted SPEF at each corner.

| Target | Required | Measured |
|---|---|---|
| Setup at SS with 5% OCV, func | positive | +34.6 ps |
| Setup in shift | positive | +287.7 ps (SS) |
| Hold at SS and FF, both modes | positive | +5.2 ps (shift FF), +6.7 ps (func FF), +28.9 ps (SS) |
| core_clk skew, insertion | 80 ps, 350 ps | SS 31.8 ps, 237.5 ps; FF 32.4 ps, 149.6 ps |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 1.6 to 2.3 ps / 1.8 to 2.5 ps |
| Lane insertion at the capture flops, SS / FF | 120 ps | 86.0 to 90.1 ps / 55.0 to 58.1 ps |
| Lane insertion over all 585 sinks, SS / FF | 120 ps | 95.9 to 103.6 ps / 60.7 to 65.4 ps |
| Lane window slack, setup and hold, SS / FF | positive | at least 158.8 and 204.1 ps / 205.0 and 206.3 ps |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes |
| Throughput, workload run | 100% | 100% |
| SLVT share | at most 35% | 2.04% |
| Static IR drop per rail | 2% (block share 1%) | VDD 0.69%, VSS 0.93% |
| Clock slew at TT | 60 ps | 53.4 ps |
| DRC | no marker beyond a stock block's | 0 in the 94 windows the deck ran |
| Routing, LVS, antenna | clean | 0 router violations, 0 opens and shorts; LVS passes; no antenna rules in the kit |
| Utilization | 56% at the floorplan | 56.0% at the floorplan, 57.28% routed |
| Outline | 3:2, long edges north and south | die 257.58 x 171.99 um, core 253.26 x 167.67 um |
| Size | estimate of about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 63,047 standard cells in the synthesized netlist at N_TRIB = 8, the smallest allowed (sign-off's synth_cells; the 12 macros are not counted) |
| Coverage | 90% lines and branches | 99.8% lines, 99.5% branches |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), 80% (16 of 20) |
| Gate-level simulation, equivalence | pass | 12 runs from four starts on both netlists; routed netlist equal to the synthesized one |
| Timing models against the routed netlist | within 2% of the period | worst difference under 1 ps, func and shift at SS and FF |
| Power on the workload at TT | (reported) | 103.7 mW, 65.3 mW of it in the macros |

The whole table of sign-off figures is `runs/signoff.csv`, recorded by S3.
Runs are listed in `runs/runs.rst`, with a record of each.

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

It runs the model loop check, the sign-off function checks (bench, coverage,
mutants), the flow through global placement with its constraint, macro and
grid checks, equivalence of the placed netlist with the RTL, the early
constraint check, the floorplan check, the scan shift simulation and the
reset X check. On a clean clone of commit 0746ad5 with an empty HOME it
passed in 13 min 17 s.

`make gds` builds the routed block from committed files, through the ECO
stage on the routed database, and `make views` the hand-off set with the
timing model check and the per-lane report. `make signoff` runs the whole
sign-off and then the project's own checks: the timing model check and its
fault test, the clock and lane report at SS and FF and its fault test, and
the scan shift simulation and the four-state reset check on the final
routed netlist. `make signoff SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`.

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator
and the tools named in `tools/README.rst`.
