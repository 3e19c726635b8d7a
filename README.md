# Ravello-ZEL

Ravello-ZEL is a sub-pixel edge locator for a 130 nm gauging vision
processor, in IHP SG13G2. It takes a 2,048 x 1,536 pixel stream at two 12-bit
pixels per 112 MHz clock, finds edge candidates with a 3 x 3 gradient and
non-maximum suppression, measures each one with first- and second-order
Zernike moments over a 7 x 7 window, solves for the edge's angle, distance
and step height, corrects the position through a 33 x 25 calibration grid,
links it to the contour of the row above, and writes 64-bit records into a
dual-clock FIFO that the fabric drains at 75 MHz. A 145-bit frame-store write
bus crosses the block with exactly two register stages. The block is one flat
level, `zel`, with twelve SRAM macros and about 138,000 placed cells.

![Routed layout](runs/routed.png)

The picture is the routed design (run 06, commit db16b3b, frozen RTL): line-store
SRAMs in rows along the north and south edges, the grid, link and FIFO
macros in the east column, and the pass-through corridor along the south
edge.

## Status

Signed off. `make signoff` from a clean checkout of commit 9eafaa8 rebuilds
the block from the RTL to the GDS and gives SIGNOFF PASS: 31 checks in both
modes at the slow, typical and fast corners, with DRC, LVS, gate-level
simulation, equivalence, power, IR drop and the record of run 06, whose
figures it reproduced (run 07 in `runs/`). The table's figures come from
the whole sign-off run 06 (commit db16b3b), which the rebuild matched. The
RTL is frozen (commit 4a9ef5f).

| target | specification | measured | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, c341864 |
| record overflows over a 32-row dense band | 0 | 0 | bench `workload`, c341864 |
| setup, slow corner, 5% OCV, both clocks | WNS >= 0 at 8.928 and 13.333 ns | +0.306 ns (clk_fab clock-gate enable); clk_pix paths +0.94 ns in the flow | sign-off run 06, db16b3b |
| hold, all corners, both modes | >= 0 | +0.043 ns (fast) | sign-off run 06, db16b3b |
| link loop, single cycle, no exception | positive at both corners | every setup path passes | sign-off run 06, db16b3b |
| clock latency, skew, slew (clk_pix) | | 1.96 ns mean (slow), 0.64 ns skew as the command reports it, 131 ps slew (typical) | sign-off run 06, db16b3b |
| port skew against the mean arrival | 0.5 ns | 0.11 ns clk_pix, 0.46 ns clk_fab | sign-off run 06, db16b3b |
| utilization at the floorplan | 63% | 63.0% (frozen outline); 73.4% routed with repairs and tree | sign-off run 06, db16b3b |
| outline | 1.5:1, west and east long | 1,932.48 x 2,899.26 um (1.5003) | RTL freeze, 8cd16df |
| scan chains | 16, at most 2,000 flops | 16, longest 1,462; all shift in simulation of the routed netlist | own checks, db16b3b |
| pass-through latency | exactly 2 cycles | 2 cycles in every RTL bench run and in simulation of the routed netlist | own checks, db16b3b |
| router and antenna violations | 0 | 0 | sign-off run 06, db16b3b |
| static IR drop, fed at the chip's TopMetal2 landing points | 3% per rail | 0.213% VDD, 0.120% VSS | sign-off run 06, db16b3b |
| DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 06, db16b3b |
| power, `workload` run, typical corner | | 82.9 mW | sign-off run 06, db16b3b |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.6% lines, 97.3% branches; 28 of 30, 16 of 20 | sign-off run 06, db16b3b |

What is closed: the specification and model, the RTL of every unit at full
size (frozen), the top-level testbench with nine runs, line and branch
coverage, mutants, the constraints of both modes, synthesis with an
equivalence proof, the floorplan, scan stitching and its order by clock
leaf, placement, clock trees, routing, the ECO stage and the GDS merge, the
equivalence of the routed netlist with the RTL (in CI), the project's own
scan shift, four-state reset and pass-through checks on the placed and the
routed netlist, the whole sign-off run and its release rebuild, and the hand-off views (`make
views`: GDS, LEF abstract, Liberty at the slow and fast corners, netlists
with and without supplies, SPEF, SDC of both modes).

What is open: the outline's die area (5.603 mm2) is not yet a goal of the
locked limits. The command does not run density or the kit's extra DRC rules on a
design of this size, and its RTL match rests 1,944 of 69,428 compare points
on random simulation; the project's own equivalence proof of the routed
netlist is complete. The clk_fab port skew (0.46 ns of 0.5 ns) and the
worst setup slack (+0.31 ns) have the least margin (run 06). The block is
one flat level, so there is no flat-timing script across levels. The tools
are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `zel.sv` is the top |
| `model/` | bit-exact Python model (`model/zel/`) |
| `tb/` | top-level self-checking testbench |
| `tests/` | model and unit tests (pytest), test cases in `tests/cases/` with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, one Tcl script each, and the floorplan check |
| `tools/` | the team's synthesis, place-and-route, simulation and equivalence tools: commands, scripts and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |

## Building and testing

The tools are those installed on the design machine: the team's tools listed
in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest and
NumPy, and the sign-off command `signoff`, which is the project's sign-off.
Only a `signoff` result of SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It places the design (synthesis, floorplan, scan, power grid, placement)
and checks it against the floorplan and scan targets, runs the model, unit
and own checks (scan shift, four-state reset, pass-through in netlist
simulation), the sign-off command's lock, design, bench, coverage and mutant checks
and its early checks on the placed design, then builds through detailed
routing and the ECO stage, holds the routed design to zero violations and non-negative
slack, runs the scan shift, four-state reset and pass-through checks on the routed netlist, runs the sign-off command's placement, macro, grid, routing and
antenna checks on it, and proves the routed netlist equal to the RTL. `make gds` builds
the layout, `make views` the hand-off views, and `make signoff` runs the whole sign-off with the own checks.
Results land in `build/`.
