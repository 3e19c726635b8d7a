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
level, `zel`, with twelve SRAM macros and about 116,000 cells.

![Placed layout](runs/placement.png)

The picture is the placed design of the trial netlist (commit 4a0c8d3):
line-store SRAMs in rows along the north and south edges, the grid, link and
FIFO macros in the east column, and the pass-through corridor along the south
edge.

## Status

Not signed off. The trial netlist is placed at full size with positive
slack; the clock trees, routing, GDS and the whole sign-off run are open.

| target | specification | measured | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, 1f12dc1 |
| record overflows over a 32-row dense band | 0 | 0 | bench `workload`, 1f12dc1 |
| `clk_pix` setup at the slow corner | 8.928 ns, WNS >= 0 | +0.697 ns placed, ideal clocks | trial placement, 4a0c8d3 |
| `clk_fab` setup at the slow corner | 13.333 ns, WNS >= 0 | +2.768 ns placed, ideal clocks | trial placement, 4a0c8d3 |
| link loop, single cycle, no exception | slack > 0 at both corners | +2.523 ns placed, slow corner only | trial placement, 4a0c8d3 |
| hold at the fast corner | >= 0 | not yet timed | open |
| utilization at the floorplan | 63% | 63.18% | trial placement, 4a0c8d3 |
| outline | 1.5:1, west and east long | 1,932.00 x 2,899.26 um (1.5007) | trial placement, 4a0c8d3 |
| scan chains | 16, at most 2,000 flops | 16, longest 1,462 | trial placement, 4a0c8d3 |
| pass-through latency | exactly 2 cycles | 2 cycles in every RTL bench run | bench, 1f12dc1 |
| static IR drop | 3% per rail | not yet run | open |
| DRC, LVS | clean | not yet routed | open |

What is closed: the specification and model, the RTL of every unit at full
size, the top-level testbench with eight runs that pass in the sign-off
command's bench check, line and branch coverage, the constraints of both
modes (the early sign-off checks pass on the placed design), synthesis with
an equivalence proof, and the floorplan, scan stitching and placement.

What is open: the mutant check (24 of 30 caught over all modules, bar 26;
listed in `signoff/pending`), the clock trees, routing, GDS, the whole
sign-off run, the IR analysis, and RTL freeze.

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

It runs the model and unit tests, the sign-off command's lock, design, bench
and mutant checks, synthesis and the layout stages through placement, the
floorplan and scan check, the early sign-off checks on the placed design, and
the equivalence of the placed netlist with the RTL. `make place` builds
through placement alone; results land in `build/`.
