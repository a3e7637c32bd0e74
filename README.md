# gfprx

gfprx is the receive mapper of a transport line-card framer. It takes one
100G ODUC slice from the line-side FEC decoder on four source-synchronous
32-bit lanes, finds the ODUC frame and multiframe, demultiplexes the
tributary slots by a calendar with GMP, frames each ODUflex tributary,
delineates its GFP-F frames and delivers the client packets of N_TRIB
channels as one 128-bit valid/ready burst stream. It is built in ASAP7 for a
core clock of 1.0625 GHz as one flat block with 12 SRAM macros, and the
400G framer places four copies.

![Placed gfprx: buffer macros along the north edge, lane regions on the west
strip, two-port macros on the south edge](doc/images/gfprx_placed.png)

The picture is the placed block of run R4 (commit 812016a). The block is
**not signed off**: the clock trees, routing and GDS are not built yet, so
no whole sign-off run has been made.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Setup at SS with OCV, func | positive | core_clk +33.0 ps, lanes +151.8 ps, ring +659.8 ps, ideal clocks at placement | R4, 812016a |
| Hold at SS and FF, func and shift | positive | not measured (no clock tree yet) | |
| Setup in shift | positive | not measured | |
| core_clk skew, insertion | 80 ps, 350 ps | not measured (no clock tree yet) | |
| Lane capture skew, insertion, window slack at SS and FF | 20 ps, 120 ps, positive | not measured (no clock tree yet); setup slack from the pin window at placement +151.8 ps | R4, 812016a |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes | B1, 6c1c8ec |
| Throughput, workload run | 100% | 100% | B1, 6c1c8ec |
| SLVT share | at most 35% | 3.5% | R4, 812016a |
| Static IR drop per rail | 2% (block share 1%) | 1.26% VDD, 1.64% VSS at placement, estimate without clock tree | R4, 812016a |
| Utilization at the floorplan | 56% | 56.0% (56.7% after placement) | R4, 812016a |
| Outline | 3:2, long edges north and south | die 257.6 x 172.0 um, core 253.3 x 167.7 um | R4, 812016a |
| Size | about 48,000 cells | 63,068 synthesized cells at N_TRIB = 8, the smallest allowed | R1 |
| Coverage | 90% lines and branches | passes | B1, 6c1c8ec |
| Mutants | 85% of 30, 70% of 20 control | 80% (24 of 30), control passes | B1, 6c1c8ec |

Runs are listed in `runs/runs.rst`, with a record of each. Open items stand
in `signoff/pending`.

## Open

- Clock trees, routing, GDS, hand-off views and the whole sign-off run in
  both modes.
- Six surviving mutants of the all draw (80% against 85%).
- Size: 63,068 cells against about 48,000; the delineator's pipeline carries
  more flops than the plan assumed.
- IR drop at placement is above the block's 1% share on both rails.
- The locked limits give a planned size of 96,000 cells, twice the
  requirements' 48,000, so sign-off's size check allows up to 144,000.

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
reset X check. `make place` builds the placed block from committed files.

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator
and the tools named in `tools/README.rst`.
