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
level, `zel`, with twelve SRAM macros and about 132,000 placed cells.

![Routed layout](runs/routed.png)

The picture is the routed design of release 1.1 (run 15, commit 8b22c69):
line-store SRAMs in rows along the north and south edges, the grid, link and
FIFO macros in the east column, and the pass-through corridor along the
south edge.

## Status

Release 1.1, commit 1ffd7c5. It keeps release 1.0's function,
targets and units at full size, and takes out area and power that release
1.0 did not need; its RTL is frozen at commit 9818ec7 and its outline sized
again from that netlist. A clean checkout of commit 1ffd7c5, with an empty
build folder and an empty HOME, rebuilt the block from the RTL with
`make signoff SIGNOFF_ARGS=--release`, which also writes and checks the
hand-off views, and gave SIGNOFF PASS with the release bars against the
lock, the locked testbench included (run 16). The table's figures for
release 1.1 come from the whole sign-off run 15 with `--record` on the
layout of commit 8b22c69, which the clean rebuild reproduced byte for byte
(DEF, routed netlist and GDS), and from the project's own checks on the
same layout. Later commits change only documents and `.ci/run`, which
now takes pytest and NumPy from the distribution where its Python refuses
pip.

Release 1.0 is commit 87f7981 (sign-off run 10 on the layout of 7c2095d,
rebuilt in runs 11 and 12). To rebuild it, clone the repository, check out
87f7981 and run `make signoff SIGNOFF_ARGS=--release` with an empty build
folder; that commit passes `signoff lock` against the current lock, the
testbench included (checked in this release's work), and the locked
die-area goal is its outline. Commit 88cc74f, whose design files are
release 1.0's, rebuilt its routed DEF, netlist and GDS byte for byte in run
15; release 1.0's whole sign-off was not run again against the current
lock.

| figure | release 1.0 (run 10, 7c2095d) | release 1.1 (run 15, 8b22c69) |
|---|---|---|
| placed cells | 142,061 | 131,879 |
| standard-cell area | 2,588,420 um2 | 2,421,725 um2 |
| die area | 5,602,762 um2 (1,932.48 x 2,899.26 um) | 5,342,172 um2 (1,886.88 x 2,831.22 um) |
| flops | 22,302 | 20,919 |
| power, `workload` run, typical corner | 86.15 mW, clock network 17.46 mW (20%) | 78.26 mW, clock network 14.94 mW (19%) |
| setup, slow corner, 5% OCV | +0.781 ns (FIFO0 BIST read) | +0.524 ns (FIFO1 BIST read) |
| hold, fast corner | +0.066 ns (LINK1 write data) | +0.053 ns (FIFO0 read data into the FIFO's held data) |
| link loop, single cycle, no exception (slow, fast) | +2.225 ns, +6.105 ns | +2.289 ns, +6.109 ns |
| `clk_pix` insertion at the flops, slow (least, mean, greatest) | 2.079, 2.222, 2.463 ns | 2.051, 2.202, 2.437 ns |
| `clk_fab` insertion at the flops, slow | 1.782, 1.966, 2.185 ns | 1.575, 1.850, 2.031 ns |
| `clk_pix` insertion at the flops, fast | 0.885, 0.950, 1.114 ns | 0.873, 0.935, 1.007 ns |
| `clk_fab` insertion at the flops, fast | 0.804, 0.942, 1.097 ns | 0.664, 0.845, 0.964 ns |
| SRAM clock pins, mean, slow / fast | clk_pix 1.686 / 0.719 ns; clk_fab 1.192 / 0.534 ns | clk_pix 1.613 / 0.688 ns; clk_fab 1.111 / 0.497 ns |
| clock skew as the command reports it, slew (typical) | 0.41 ns, 69 ps | 0.45 ns, 74 ps |
| port skew against the mean arrival, slow (limit 0.5 ns) | 0.240 ns clk_pix, 0.184 ns clk_fab | 0.151 ns clk_pix, 0.273 ns clk_fab |
| static IR drop, VDD / VSS | 0.114% / 0.095% | 0.114% / 0.098% |
| hold buffers, clock tree buffers, other repair buffers | 4,452, 5,113, 19,772 | 2,204, 4,518, 16,229 |

The figures of each column come from its run's sign-off report, `make
clock-report` and `make link-loop` on that layout, and
`scripts/area_power.py` for the buffer counts (runs 13 and 15). Release
1.1 spends 0.257 ns of setup and 0.013 ns of hold; run 15 says which change
bought what.

The requirements estimate about 1.8 mm2 of cells and about 4.5 mm2 as
placed. Release 1.1's best figures are 2.42 mm2 of cells and a die of
5.34 mm2. What limits them: the 20,919 scan flops take 1.33 mm2 (55%), since
the specification requires full scan, every scan flop of the kit has a
reset pin and the smallest is 63.5 um2; by unit, the record queue's 7,936 entry flops
(0.50 mm2 with its logic 0.59 mm2), each moment lane with its solver
(0.39 mm2, 2,275 flops for the latency that the model fixes), the
correction with the grid window (0.45 mm2), the front (0.28 mm2) and the
contour writer (0.20 mm2); and the die cannot be narrower than about
1,827 um while the south row holds four line-store macros and the opening
for the pass-through corridor's nets. Run 15 gives the breakdown.

| target | specification | release 1.1 | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, sign-off run 15, 8b22c69 |
| record overflows over a 32-row dense band | 0 | 0; all 7,695 words equal the model | bench `workload`, sign-off run 15, 8b22c69 |
| die area | at most 5,602,762 um2 (locked); release 1.1's own goal 5,342,173 um2 | 5,342,172 um2 (1,886.88 x 2,831.22 um) | sign-off run 15 goals, 8b22c69 |
| standard-cell area, release 1.1's own goal | at most 2,451,000 um2 | 2,421,725 um2 | sign-off run 15 goals, 8b22c69 |
| setup, slow corner, 5% OCV, both clocks | WNS >= 0 at 8.928 and 13.333 ns | +0.524 ns (FIFO1 BIST read, clk_pix) | sign-off run 15, 8b22c69 |
| hold, all corners, both modes | >= 0 | +0.053 ns (fast, FIFO0 read data) | sign-off run 15, 8b22c69 |
| link loop, single cycle, no exception | positive at both corners | +2.289 ns slow, +6.109 ns fast, 24 cells deep; no exception on it | `make link-loop`, run 15, 8b22c69 |
| port skew against the mean arrival | 0.5 ns | 0.151 ns clk_pix, 0.273 ns clk_fab | sign-off run 15, 8b22c69 |
| utilization at the floorplan | 63% | 62.9% (frozen outline); 74.8% routed with repairs and tree | sign-off run 15, 8b22c69 |
| outline | 1.5:1, west and east long | 1,886.88 x 2,831.22 um (1.5005) | RTL freeze of release 1.1, d3d85de |
| scan chains | 16, at most 2,000 flops | 16, longest 1,370; all shift in simulation of the routed netlist | own checks, run 15, 8b22c69 |
| pass-through latency | exactly 2 cycles | 2 cycles in all 11 RTL bench runs, on both netlists, and in simulation of the routed netlist | bench, gatesim, `passthrough-check`, run 15 |
| each reset alone and both together at the minimum length | one cycle of the reset's clock | 25 minimum pulses in each `resets` run, 17 staggered in `reset_minimum`, all frames exact | bench `resets`, `reset_minimum`, run 08; the bench passes again in run 15 |
| router and antenna violations | 0 | 0 | sign-off run 15, 8b22c69 |
| static IR drop, fed at the chip's TopMetal2 landing points | 3% per rail | 0.114% VDD, 0.098% VSS | sign-off run 15, 8b22c69 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 15, 8b22c69 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.7% lines, 96.9% branches; 28 of 30, 17 of 20 | sign-off run 15, 8b22c69 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist with SPEF, SDC | all written and checked, 229 checks (pins' antenna figures among them), 0 failures | `make check-views`, run 15, 8b22c69 |
| kit's extra DRC rules, metal density | | not run on release 1.1; on release 1.0, 0 markers of 862 extra rules, and density fails without fill | `make drc-extra`, `make drc-density`, run 12 |

What is closed: the specification, its format tables and the model, which
runs on any bench case (below); the RTL of every unit at full size
(frozen); the top-level testbench with eleven runs, line and branch
coverage, mutants; the constraints of both modes; synthesis with an
equivalence proof; the floorplan, power grid, scan stitching and its order
by clock leaf, placement, clock trees, routing, the ECO stage and the GDS
merge; the flow timed at the sign-off RC corners, with every check that
sign-off times in its summary and in CI; the equivalence of the routed
netlist with the RTL; the project's own scan shift, four-state reset,
pass-through, clock figure and link loop checks on the routed design; the
hand-off views and their check; the integration notes; and two builds of
the same sources equal byte for byte in the routed DEF, the routed netlist
and the GDS (`make digests` against `runs/layout.sha256`).

What is open: the block has no metal fill, so the kit's density rules
fail on it (run 12, release 1.0), and its timing was signed off without
fill; the chip's fill must bring the block's area to the kit's densities
(the integration notes give the figures). The kit's extra DRC rules and
its density rules were not run on release 1.1's GDS. The command's RTL
match rests some compare points on random simulation, and the number moves
from run to run: 1,947 of 69,428 in run 10 and 1,955 in a clean rebuild of
d46c680 (release 1.0's RTL), 1,989 of 65,195 in run 15 (release 1.1's); the
project's own equivalence proof of the routed netlist is complete. Five
mutants of the standard draw survive, with their arguments in the mutant
record. The cell area stays above the requirements' estimate (above). The
block is one flat level, so there is no flat-timing script across levels,
and it was not timed flat inside a chip. The tools are listed in
`tools/README.rst`.

## Running the model

The bit-exact model in `model/zel/` is part of the hand-off. It takes a
bench case, replays the case's program cycle for cycle as the top-level
testbench drives it, and writes the words that the record FIFO receives
with no FIFO pressure. The RTL matches these words bit for bit. The formats
of every word and field are in the specification (Record format), and the
widths and rounding of every step in its unit chapters.

    python3 model/run_case.py CASE OUT [--lanes 1|2] [--expect FILE]

| file | in or out | content |
|---|---|---|
| `CASE/program.hex` | in | the bench program, one 32-bit word a line (see Bench cases, Program words, in `tests/cases/`) |
| `CASE/rows.hex` | in | the row table, 1,024 words of `{pixel 2j+1, pixel 2j}` a row |
| `OUT/fifo.hex` | out | every FIFO word, 64 bits a line, frame after frame, in the format of a case's `expect.hex` |
| `OUT/frames.txt` | out | the number of words of each frame, one frame a line |
| `OUT/records.txt` | out | each word decoded: a record's x and y in pixels, angle, step and link, or a marker's fields |

`--lanes 1` gives the words of a one-lane build, where each slot keeps its
stronger candidate. `--expect` compares the words with a file in the format
of `fifo.hex`, and the command exits with status 1 and names the first word
that differs. After a reset of `rst_pix_n` in the program, a frame that the
reset cuts keeps the words that it would have had without the reset, and the
testbench checks a prefix of them. New cases are written by
`tests/cases/generate.py`.

The workload case, a 38-row frame whose centre rows 3 to 34 hold 234 to 240
candidates each, runs in under a second:

    $ python3 model/run_case.py tests/cases/workload build/model/workload --expect tests/cases/workload/expect.hex
    1 frames, 7695 words, 7662 candidate records
    all 7695 words equal tests/cases/workload/expect.hex

    $ head -n 2 build/model/workload/records.txt
    record x 693.56250 y   3.84375 angle 3066 step  598 link none
    record x 694.56250 y   3.84375 angle 3066 step  598 link none
    $ tail -n 2 build/model/workload/records.txt
    row y 34 delivered 240 numbered 240 dropped 0 cut 0
    frame-end y 34 delivered 7662 dropped 0 interrupted 0 short 1 lost-marker 0

The frame is marked short because it ends after 38 rows, not 1,536. The model
tests run every committed case this way and compare it with its
`expect.hex`.

The lane's measured accuracy on ideal step edges, a stated property of the
algorithm (Edge solver, Accuracy), comes from `python3 -m zel.accuracy` in
`model/`, which rewrites its tables in the specification in about ten
seconds. A model test runs it again and fails when a figure changes.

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
| `signoff/` | sign-off configuration, locked limits and the IR-drop sources (the chip's TopMetal2 landing points); nothing is pending |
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
simulation), the sign-off command's lock, design, bench, coverage and mutant
checks and its early checks on the placed design, then builds through
detailed routing and the ECO stage, holds the routed design to zero
violations and non-negative slack in every check that sign-off times
(register paths, recovery and removal, the crossing bounds and the clock
gate enables, at both RC corners), reports the clock figures and the link
loop, runs the scan shift, four-state reset and pass-through checks on the
routed netlist, runs the sign-off command's placement, macro, grid, routing
and antenna checks on it, and proves the routed netlist equal to the RTL.
These parts run side by side as their inputs are ready, three at a time
(`CI_JOBS`), and each part's output is printed when it ends.

`make digests` writes the SHA-256 digests of the routed DEF, the routed
netlist and the GDS and compares them with `runs/layout.sha256`, the
digests of the signed-off layout; it fails on any difference.

`make drc-extra` and `make drc-density` run the kit's extra DRC rules and
its density rules on the routed GDS, outside `make ci` and `make signoff`.
`make gds` builds the layout, `make views` the hand-off views (GDS, LEF,
Liberty of both modes at the slow and fast corners, netlists with and
without supplies, SPEF at nominal and at each RC corner, stand-alone
constraints of each mode and corner), `make check-views` checks them, and
`make signoff` runs the whole sign-off with all of the own checks
(`SIGNOFF_ARGS=--release` adds the release bars). Results land in `build/`.
