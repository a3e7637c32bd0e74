# gfprx

gfprx is the receive mapper of a transport line-card framer. It takes one
100G ODUC slice from the line-side FEC decoder on four source-synchronous
32-bit lanes, finds the ODUC frame and multiframe, demultiplexes the
tributary slots by a calendar with GMP, frames each ODUflex tributary,
delineates its GFP-F frames and delivers the client packets of N_TRIB
channels as one 128-bit valid/ready burst stream. It is built in ASAP7 for a
core clock of 1.0625 GHz as one flat block with 12 SRAM macros, and the
400G framer places four copies.

![Routed gfprx of sign-off run S2: standard cells coloured by unit over the
pale SRAM macros, with the legend below the die](doc/images/gfprx_routed.png)

The picture is the routed block of sign-off run S2, drawn from its final DEF
by `make picture-routed` and copied from `build/final/gfprx.png`. The
assembler's colour also covers the wrappers of the buffer, page link and
descriptor macros. Buffers of the clock trees and of repair belong to no unit
and stay dark. The block is **not signed off**: S2 fails three items, listed
below and in `signoff/pending`.
The RTL is frozen (see the specification's Sizing section).

## Targets and results

Figures of sign-off run S2 unless another run is named. S2 ran on layout 11,
built from the RTL of commit f4fb7b9. The flow as landed rebuilds S2's final
DEF bit for bit. Clock and lane figures come from the project's clock report
on S2's layout and extracted parasitics.

| Target | Required | Measured |
|---|---|---|
| Setup at SS with 5% OCV, func | positive | +76.5 ps |
| Setup in shift | positive | +216.2 ps (SS) |
| Hold at SS and FF, both modes | positive | +1.8 ps (FF), +13.0 ps (SS) |
| core_clk skew, insertion at SS | 80 ps, 350 ps | 34.3 ps, 249.7 ps (FF: 28.5 ps, 152.5 ps) |
| Lane capture skew over 34 flops, SS / FF | 20 ps | 4.9 to 8.6 ps / 5.5 to 8.9 ps |
| Lane insertion, SS / FF | 120 ps | 104.3 to 116.7 ps / 65.9 to 76.0 ps |
| Lane window slack, setup and hold, SS / FF | positive | at least 170.8 ps / 187.5 ps |
| Deskew up to two lane cycles | shown by the testbench | run deskew passes |
| Throughput, workload run | 100% | 100% |
| SLVT share | at most 35% | 3.15% |
| Static IR drop per rail | 2% (block share 1%) | VDD 1.14%, VSS 1.42% |
| Clock slew at TT | 60 ps | 60.52 ps on 6 lane FIFO clock pins |
| DRC | no marker beyond a stock block's | 1 marker (V0.M1.AUX.3) |
| Utilization at the floorplan | 56% | 56.0% (57.65% routed) |
| Outline | 3:2, long edges north and south | die 257.58 x 171.99 um, core 253.26 x 167.67 um |
| Size | estimate of about 48,000 cells, corrected to the count at N_TRIB = 8; ceiling 96,000 | 62,958 synthesized cells at N_TRIB = 8, the smallest allowed (an estimate corrected, not a miss) |
| Coverage | 90% lines and branches | 99.2% lines, 97.9% branches |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), 80% (16 of 20) |
| Gate-level simulation, equivalence, LVS, routing, antenna | pass | pass |

Runs are listed in `runs/runs.rst`, with a record of each, and the sign-off
figures of S2 are in `runs/signoff.csv`.

## Open

- Clock slew of 60.52 ps at TT on six lane FIFO clock pins, behind an LVT
  clock gate that drives a FIFO entry of 33 flops.
- One DRC marker (V0.M1.AUX.3) at (192.21, 43.06), not yet traced.
- IR drop on VSS is 1.42%, above the block's 1% share of the 2% budget
  (the 2% limit itself passes).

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
reset X check, in about 18 minutes. `make gds` and `make views` build the
routed block and the hand-off views (GDS, LEF, Liberty and SPEF per corner,
netlist, SDC of both modes) from committed files, and `make signoff` runs
the whole sign-off and the project's own clock, scan and reset checks.

The project needs the installed sign-off command `signoff`, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator
and the tools named in `tools/README.rst`.
