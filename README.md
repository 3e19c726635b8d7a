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
level, `zel`, with twelve SRAM macros and about 146,000 placed cells.

![Routed layout](runs/routed.png)

The picture is the routed design (commit 3f74a29, frozen RTL): line-store
SRAMs in rows along the north and south edges, the grid, link and FIFO
macros in the east column, and the pass-through corridor along the south
edge.

## Status

The whole sign-off run gives SIGNOFF PASS: 30 checks pass in both modes at
the slow, typical and fast corners, with DRC, LVS, gate-level simulation,
equivalence, power and IR drop (run 05 in `runs/`, on the layout of commit
3f74a29, run at commit e0d426d). That run was made on the stages already
built, not from a clean checkout, so the release rebuild from a clean
checkout is still open. The RTL is frozen (commit 4a9ef5f).

| target | specification | measured | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, c341864 |
| record overflows over a 32-row dense band | 0 | 0 | bench `workload`, c341864 |
| `clk_pix` setup, slow corner, 5% OCV | WNS >= 0 at 8.928 ns | +0.902 ns routed (sign-off slack check) | first routing, 3f74a29 |
| `clk_fab` setup, slow corner | WNS >= 0 at 13.333 ns | +1.31 ns routed (flow) | first routing, 3f74a29 |
| hold, fast and slow corners, both modes | >= 0 | +0.109 ns (sign-off, fast) | first routing, 3f74a29 |
| link loop, single cycle, no exception | positive at both corners | every setup path passes; +2.52 ns placed | first routing, 3f74a29 |
| clock latency and skew (clk_pix, slow) | | 1.96 ns mean, 0.51 ns skew, 135 ps slew | first routing, 3f74a29 |
| utilization at the floorplan | 63% | 63.0% (frozen outline) | first routing, 3f74a29 |
| outline | 1.5:1, west and east long | 1,932.48 x 2,899.26 um (1.5003) | RTL freeze, 8cd16df |
| scan chains | 16, at most 2,000 flops | 16, longest 1,462; all shift in simulation | checks on the placed netlist, 4a9ef5f |
| pass-through latency | exactly 2 cycles | 2 cycles in every RTL bench run and in netlist simulation | bench and netlist check, 4a9ef5f |
| router and antenna violations | 0 | 0 | first routing, 3f74a29 |
| static IR drop, fed at the chip's TopMetal2 landing points | 3% per rail | 0.208% VDD, 0.121% VSS | whole sign-off run 05, e0d426d |
| DRC, LVS | clean | 0 DRC markers (590 rules), LVS clean | whole sign-off run 05, e0d426d |
| power, `workload` run, typical corner | | 83.1 mW | whole sign-off run 05, e0d426d |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.6% lines, 97.3% branches; 28 of 30, 16 of 20 | whole sign-off run 05, e0d426d |

What is closed: the specification and model, the RTL of every unit at full
size (frozen), the top-level testbench with nine runs, line and branch
coverage, mutants, the constraints of both modes, synthesis with an
equivalence proof, the floorplan, scan stitching, placement, clock trees,
routing and the GDS merge, the equivalence of the routed netlist with the
RTL (in CI), the project's own scan shift, four-state reset and
pass-through checks, the whole sign-off run, and the hand-off views
(`make views`: GDS, LEF abstract, Liberty at the slow and fast corners,
netlists with and without supplies, SPEF, SDC of both modes).

What is open: the release rebuild from a clean checkout with `make
signoff`; the outline's die area (5.603 mm2) as a goal of the locked
limits; the count of hold buffers (about 10,500, most on scan hops). The
command does not run density or the kit's extra DRC rules on a design of
this size, and its RTL match rests 1,944 of 69,428 compare points on random
simulation; the project's own equivalence proof of the routed netlist is
complete. The tools are listed in `tools/README.rst`.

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
routing, holds the routed design to zero violations and non-negative
slack, runs the sign-off command's placement, macro, grid, routing and
antenna checks on it, and proves the routed netlist equal to the RTL. `make gds` builds
the layout, `make views` the hand-off views, and `make signoff` runs the whole sign-off with the own checks.
Results land in `build/`.
