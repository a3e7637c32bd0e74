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

## Status

**Release 1.5 (sticky alignment loss and metal revision, a metal-only
change on 1.4.1): in progress, not signed off.** STATUS bit 21 and the
CONFIG revision are patches in eco/ on a copy of the 1.4.1 sources
(`make eco2-source`, `eco2-bench`, `eco2-synth`), and `make eco2` maps them
onto 12 spare cells of the routed 1.4.1 database, routing the table's 27
nets on M2 and M3 alone (runs E7 to E16, commit 6a6ee24). Equivalence of the
ECO netlist with the patched copy passes, only the V1, M2, V2 and M3 masks
differ, and the patched bench passes 32 of 32 runs. Sign-off's frozen check
counts each new VIA12 as an M1 change although the M1 mask is unchanged,
which stays open as a 'tool:' row in signoff/pending. A whole sign-off run
of `signoff/gfprx_eco2.toml` (E18) passed 28 checks with frozen open and
failed only for want of its record row, which a `--record` run writes. It
is not yet part of `make signoff` (ECO record in runs/).

**Release 1.4.1 (reference model corrected): signed off.** It keeps the
RTL, netlist and layout of release 1.4 and corrects the reference model,
which allowed one cut packet where the specification's cut rules require two
after a re-hunt that meets a channel whose framer went in frame from a FAS
in the model's three hold frames (verification plan, Release 1.4.1). The
re-hunt run 25 frames apart now passes and runs in the sign-off extra
bench. Run S8, `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
commit d179f92 beside the lock folder with an empty build folder, ended in
`SIGNOFF PASS gfprx: 28 passed` in 99 min 28 s with every own check
passing. Release run R9, `make signoff SIGNOFF_ARGS=--release` in a fresh
clone of commit 5367dd8 the same way, ended in `SIGNOFF PASS gfprx: 29
passed` (lock and record compared) in 97 min 27 s with every own check
passing. Both rebuilt the layout of 1.4 (run S6) bit for bit, so 1.4's
layout is unchanged.

**Release 1.4 (spare cells for metal-only changes)** lays the 1.3 netlist
out again with 109 groups of 13 spare cells fixed in the base layers, with
the same function and pins. It was not signed off, because its re-hunt run
failed on the old model, and 1.4.1 signs its layout off. Release 1.3
(commit 9f4b769, runs S5 and R6) was the release signed off before 1.4.1. The
[release notes](doc/release_notes.rst) give every release with its runs,
commits and rebuild command.

Closed in 1.4.1:

- The model's cut range after a re-hunt that the DUT may lead, with every
  counter range of every run compared before and after (run MR1) and two
  cut count faults that fail runs (run CF1, `make cut-count-test`).
- The re-hunt run 25 frames apart in the sign-off extra bench at
  N_TRIB = 20, so it counts in coverage and mutants.
- The reset value of COUNT_LO and COUNT_HI in the interface register table.
- The cause of the rise in functional hold buffers from 326 to 408 (1.4
  run record): a rebuilt core_clk tree split launch and capture clocks
  nearer the root, not the spare flops' own paths.

Open:

- No metal-only change has been made with the spares yet.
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

Figures come from run S8 (commit d179f92), whose layout is that of run S6
of release 1.4 bit for bit, and whose own reports equal S6's. Clock and lane
figures come from the project's clock report on that layout and its
extracted SPEF at each corner. The power and hold buffer goals are those of
release 1.3.

| Target | Required | Measured, 1.4.1 (run S8, commit d179f92) |
|---|---|---|
| Setup at SS with 5% OCV, func | positive | +67.2 ps |
| Setup in shift | positive | +239.6 ps (SS) |
| Hold at SS and FF, both modes | positive | +7.0 ps (func and shift FF), +26.3 ps (SS) |
| core_clk skew, insertion | 80 ps, 350 ps | SS 54.1 ps, 280.0 ps; FF 30.4 ps, 165.5 ps |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 2.0 to 3.5 ps / 2.2 to 3.4 ps |
| Lane insertion at the capture flops, SS / FF | 120 ps | 88.4 to 91.0 ps / 56.6 to 58.9 ps |
| Lane insertion over all 585 sinks, SS / FF | 120 ps | 100.1 to 102.3 ps / 62.7 to 64.5 ps |
| Lane window slack, setup and hold, SS / FF | positive | at least 183.4 and 208.8 ps / 214.7 and 208.3 ps |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes |
| Throughput, workload run | 100% | 100%, 84,293 cycles |
| SLVT share | at most 35% | 2.45% |
| Static IR drop per rail | 2% (block share 1%) | VDD 0.32%, VSS 0.44% |
| Clock slew at TT | 60 ps | 49.7 ps |
| DRC | no marker beyond a stock block's | 0 in the 94 windows |
| Routing, LVS, antenna | clean | as 1.2: 0 router violations, 0 opens and shorts, LVS passes, no antenna rules in the kit |
| Utilization | 56% at the floorplan | 55.80% at the floorplan, 57.21% routed |
| Outline | 3:2, long edges north and south | die 257.58 x 171.99 um, core 253.26 x 167.67 um, as frozen |
| Size | about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 60,740 (the netlist of 1.3); 1,417 spare cells added by the floorplan |
| Coverage | 90% lines and branches | 99.88% lines, 99.68% branches |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), 80% (16 of 20), the draw of 1.3 |
| Gate-level simulation, equivalence | pass | 12 runs on both netlists, spares present; routed netlist equal to the synthesized one |
| Timing models against the routed netlist | within 2% of the period | worst difference under 1 ps |
| Power on the workload at TT | at most 72.6 mW | 58.28 mW, 26.07 mW of it in the macros |
| Standard-cell power (block less macros) | at most 34.6 mW | 32.21 mW |
| Functional hold buffers | at most 486 | 408 |

The sign-off figures are in `runs/signoff.csv`, recorded by S6 and written again unchanged by S8, and every
run is listed in `runs/runs.rst` with its record.

## Building and testing

Test command: `make ci`

It runs the model loop check, the sign-off function checks (bench,
coverage, mutants, with the N_TRIB = 20 bench), the flow through global
placement with its constraint, macro and grid checks, equivalence of the
placed netlist with the RTL, the early constraint check, the floorplan
check, the scan shift simulation and the reset X check. On a clean clone of
commit 675107f with an empty HOME it passed in 22 min 53 s.

`make gds` builds the routed block from committed files, through the ECO
stage on the routed database, and `make views` the hand-off set with the
timing model check and the per-lane report. `make signoff` runs the whole
sign-off and then the project's own checks on the final database: the
timing models, the clock and lane report at SS and FF, the floorplan check
with its spare figures, scan shift and the four-state reset check, the hold
buffer count, the power breakdown, the spare table, the early power count,
the lockstep against release 1.2 with two random starts, the write window
fault test, the enable mutant draw and the cut count faults. The timing
model check, clock report, hold buffer count, power breakdown, early power
count and lockstep each have a fault test. `make model-ranges` compares
every counter range of every run under release 1.4's model and model/. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, and
`make rtl-equivalence REFERENCE_RTL=folder` compares the synthesized
netlist with another revision's RTL.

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
| `model/`, `tb/`, `tb_power/` | reference model, self-checking testbench and the extra bench for the gated logic |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan and report scripts, flow settings |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `tools/` | the commands of synthesis, place and route, simulation and equivalence, with their versions (see `tools/README.rst`) |
| `runs/` | table and records of the runs |
