# Ravello-ZEL

Ravello-ZEL is a sub-pixel edge locator for a 130 nm gauging vision
processor, in IHP SG13G2. It takes a 2,048 x 1,536 pixel stream at two 12-bit
pixels per 112 MHz clock, finds edge candidates with a 3 x 3 gradient and
non-maximum suppression, measures each one with first- and second-order
Zernike moments over a 7 x 7 window, solves for the edge's angle, distance
and step height, corrects the position through a 33 x 25 calibration grid,
links it to the contour of the row above, and writes 64-bit records into a
dual-clock FIFO that the fabric drains at 75 MHz. From release 1.2 a
configuration register, `step_min`, drops candidates whose step height is
below a floor before they are numbered, and from release 1.3 each row
marker reports how many it dropped. A 145-bit frame-store write bus
crosses the block with exactly two register stages. The block is one flat
level, `zel`, with twelve SRAM macros and about 133,000 placed cells, 153
groups of spare cells among them.

![Routed layout](runs/routed-1.3.png)

The picture is the routed design of release 1.3 (run 21, commit e6ac135):
line-store SRAMs in rows along the north and south edges, the grid, link and
FIFO macros in the east column, and the pass-through corridor along the
south edge.

## Status

Release 1.3 is the release handed over: commit 683b3e1, signed off in
run 21 on the layout of commit e6ac135, and rebuilt from a clean checkout of
683b3e1 with the release bars in run 22 (`make signoff
SIGNOFF_ARGS=--release`: SIGNOFF PASS for releases 1.1, 1.2 and 1.3, and
the routed DEF, netlist and GDS of all three equal to their committed
digests). Release 1.3 is a metal-only ECO on release 1.2's final database: bits 10:0 of the row marker
carry `removed`, the candidates that the step floor removed since the
frame's previous row marker, built from release 1.2's spare cells alone.
No cell of release 1.2 is added, removed, resized or moved, fillers
included, and only Metal1 to Metal5 and Via1 to Via4 change (`make
gds-compare-1.3`). Releases 1.1 and 1.2, their RTL, patches and scripts
are unchanged: the RTL change is `eco/release-1.3.patch`, applied to a copy
after release 1.2's patch, and the ECO stage is `flow/release_metal.tcl`
with `scripts/eco_metal.py`. `signoff run signoff/zel_metal.toml --record`
on the layout of commit e6ac135 gave SIGNOFF PASS with the locked limits,
the frozen check against release 1.2's final layout (base layers, pins,
pin order and outline) and the release's own goals (release 1.1's die and
cell-area goals, no cell added, removed, resized or moved); `make
checks-1.3` passed on it (routed-design check, clock figures, link loop,
hand-off views and their check, the proof of the routed netlist against the
patched RTL, scan shift with release 1.2's stitch record, four-state reset,
pass-through). Run 21 gives the figures and what was found on the way;
run 20 the costing of the counter's paths.

Release 1.2, which release 1.3 replaces, is commit 3041ee2 (sign-off run
17 on the layout of 359bc38, rebuilt in run 19), and release 1.1 commit
1ffd7c5 (sign-off run 15 on the layout of 8b22c69, rebuilt in run 16). At
this commit `make gds` and `make release-1.2` still build releases 1.1 and
1.2, and `make release-1.3` builds release 1.3; `make digests`, `make
digests-1.2` and `make digests-1.3` compare their routed DEF, netlist and
GDS with `runs/layout.sha256`, `runs/layout-1.2.sha256` and
`runs/layout-1.3.sha256` (all nine equal in run 22's clean rebuild of
683b3e1); `make signoff` signs off the three in turn. Release 1.0 is commit 87f7981 (sign-off run 10); to
rebuild it, check out that commit and run `make signoff
SIGNOFF_ARGS=--release` with an empty build folder.

| figure | release 1.1 (run 15, 8b22c69) | release 1.2 (run 17, 359bc38) | release 1.3 (run 21, e6ac135) |
|---|---|---|---|
| placed cells | 131,879 | 133,491 (1,612 added: 154 change, 13 clock leaf buffers, 1,224 spare, 221 repair) | 133,491, none added, removed, resized or moved |
| standard-cell area (goal 2,451,000 um2) | 2,421,725 um2 | 2,446,270 um2 | 2,446,270 um2 |
| spare cells | none | 153 groups: inverter, NAND2, NOR2, AOI21, MUX2, scan flop, tie low, tie high (19,155 um2) | 187 of the 1,224 used in 41 groups (30 flops, 32 inverters, 30 NAND2, 37 NOR2, 36 AOI21, 22 MUX2); left: 123 flops, 121 inverters, 123 NAND2, 116 NOR2, 117 AOI21, 131 MUX2 and the 306 ties |
| power, `workload` run, typical corner | 78.26 mW, clock network 14.94 mW (19%) | 78.71 mW, clock network 15.14 mW (19%) | 78.98 mW, clock network 15.28 mW (19%) |
| setup, slow corner, 5% OCV | +0.524 ns (FIFO1 BIST read) | +0.525 ns (FIFO1 BIST read) | +0.461 ns (the same path) |
| hold, fast corner | +0.053 ns (FIFO0 read data into the held data) | +0.051 ns (the same path) | +0.050 ns (the same path) |
| link loop, single cycle, no exception (slow, fast) | +2.289 ns, +6.109 ns | +2.282 ns, +6.107 ns | +2.273 ns, +6.105 ns |
| `clk_pix` insertion at the flops, slow (least, mean, greatest) | 2.051, 2.202, 2.437 ns | 2.051, 2.204, 2.438 ns | 2.056, 2.212, 2.449 ns |
| `clk_fab` insertion at the flops, slow | 1.575, 1.850, 2.031 ns | 1.575, 1.851, 2.036 ns | 1.577, 1.856, 2.039 ns |
| `clk_pix` insertion at the flops, fast | 0.873, 0.935, 1.007 ns | 0.873, 0.935, 1.007 ns | 0.876, 0.941, 1.016 ns |
| clock skew as the command reports it, slew (typical) | 0.45 ns, 74 ps | 0.45 ns, 90 ps | 0.46 ns, 110 ps (a spare flop's moved clock pin) |
| port skew against the mean arrival, slow (limit 0.5 ns) | 0.151 ns clk_pix, 0.273 ns clk_fab | 0.152 ns clk_pix, 0.274 ns clk_fab | 0.156 ns clk_pix, 0.278 ns clk_fab |
| static IR drop, VDD / VSS | 0.114% / 0.098% | 0.114% / 0.098% | 0.114% / 0.098% |
| scan chains | 16, longest 1,370 flops | 16, longest 1,408 flops | 16, longest 1,408 flops, release 1.2's stitch record |
| masks changed against the release before | every layer: new outline | base layers and metal: cells were added (run 20 lists the layers) | Metal1 to Metal5, Via1 to Via4 |

The figures of each column come from its run's sign-off report, and `make
clock-report` and `make link-loop` on that layout (`make checks-1.2` and
`make checks-1.3` for the later releases). Release 1.2 spends 2 ps of hold
and 7 ps of the link loop at the slow corner, both on untouched paths
beside rerouted wires, and 24,545 um2 of the 29,275 um2 that the cell-area
goal left; run 17 says what each kind of cell cost. Release 1.3 spends no
area and 64 ps of setup on the same FIFO1 BIST read path, 1 ps of hold,
9 ps of the link loop and 0.27 mW; the new logic's own worst path
(into `fifo_wdata[5]`: +0.501 ns at sign-off, +0.312 ns in the flow's
extracted timing) is not the block's worst, and
725 nets were routed again, 351 of them touched by the ECO and the rest
taken up by the router beside them (run 21).

The requirements estimate about 1.8 mm2 of cells and about 4.5 mm2 as
placed. Release 1.2 has 2.45 mm2 of cells and a die of 5.34 mm2. What limits
them: the 21,102 scan flops take 1.34 mm2 (55%), since the specification
requires full scan, every scan flop of the kit has a reset pin and the
smallest is 63.5 um2; by unit, the record queue's 7,936 entry flops
(0.50 mm2 with its logic 0.59 mm2), each moment lane with its solver
(0.39 mm2, 2,275 flops for the latency that the model fixes), the
correction with the grid window (0.45 mm2), the front (0.28 mm2) and the
contour writer (0.20 mm2); and the die cannot be narrower than about
1,827 um while the south row holds four line-store macros and the opening
for the pass-through corridor's nets. Run 15 gives the breakdown.

| target | specification | release 1.3 | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, sign-off run 21, e6ac135 |
| record overflows over a 32-row dense band | 0 | 0; all 7,695 words equal the model | bench `workload`, sign-off run 21, e6ac135 |
| step-height floor and its removed count | candidates below the frame's floor removed before numbering; release 1.3 counts them in the row marker | all 12 bench runs pass on the patched RTL, the synthesis and the routed netlist, `removed_count` among them | sign-off run 21, e6ac135 |
| die area | at most 5,602,762 um2 (locked); release 1.1's goal 5,342,173 um2 | 5,342,172 um2 (1,886.88 x 2,831.22 um), unchanged | sign-off run 21 goals, e6ac135 |
| standard-cell area, release 1.1's goal | at most 2,451,000 um2 | 2,446,270 um2, unchanged | sign-off run 21 goals, e6ac135 |
| release 1.2's cells | none added, removed, resized or moved, fillers included | 0 of each; base layers, pins, pin order and outline unchanged | sign-off run 21 frozen check and goals, e6ac135 |
| setup, slow corner, 5% OCV, both clocks | WNS >= 0 at 8.928 and 13.333 ns | +0.461 ns (FIFO1 BIST read, clk_pix); the new logic +0.501 ns | sign-off run 21, e6ac135 |
| hold, all corners, both modes | >= 0 | +0.050 ns (fast, FIFO0 read data) | sign-off run 21, e6ac135 |
| link loop, single cycle, no exception | positive at both corners | +2.273 ns slow, +6.105 ns fast, 24 cells deep; no exception on it | `make link-loop`, run 21, e6ac135 |
| port skew against the mean arrival | 0.5 ns | 0.156 ns clk_pix, 0.278 ns clk_fab | sign-off run 21, e6ac135 |
| utilization | 63% at the floorplan | 62.9% (release 1.1's outline); 75.3% routed | sign-off run 17; release 1.3 adds no cell |
| scan chains | 16, at most 2,000 flops | 16, longest 1,408; all shift in simulation of the routed netlist with release 1.2's stitch record, through the ECO's hold muxes | `make checks-1.3`, run 21, e6ac135 |
| pass-through latency | exactly 2 cycles | 2 cycles in all 12 RTL bench runs, on both netlists, and in simulation of the routed netlist | bench, gatesim, `passthrough-check`, run 21 |
| each reset alone and both together at the minimum length | one cycle of the reset's clock | 25 minimum pulses in each `resets` run, 17 staggered in `reset_minimum`, all frames exact | bench `resets`, `reset_minimum`, run 08; the bench passes again in run 21 |
| router and antenna violations | 0 | 0, with no diode: the router's metal bridges alone | sign-off run 21, e6ac135 |
| static IR drop, fed at the chip's TopMetal2 landing points | 3% per rail | 0.114% VDD, 0.098% VSS | sign-off run 21, e6ac135 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 21, e6ac135 |
| release rebuild | a clean checkout with empty build folder and HOME passes with the release bars | `make signoff SIGNOFF_ARGS=--release`: SIGNOFF PASS for releases 1.1, 1.2 and 1.3, nothing pending (release 1.1's lock check from a second sign-off run in the same build; run 22 says why); DEF, netlist and GDS of each equal to the committed digests; 135 minutes | run 22, 683b3e1 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.8% lines, 97.1% branches; 28 of 30, 17 of 20 | sign-off run 21, e6ac135 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist with SPEF, SDC | all written and checked, 0 failures; models compared with release 1.2's arc by arc | `make checks-1.3`, `make compare-models-1.3`, run 21, e6ac135 |
| kit's extra DRC rules, metal density | | 0 markers of 862 extra rules on release 1.3's GDS; density fails without fill on every metal's minimum (Metal1 32.3%, Metal2 17.7%, Metal5 14.9% against 35%), as on release 1.2 | `make drc-extra-1.3`, `make drc-density-1.3`, run 21 |

What is closed: the specification with the register map and the row
marker by release, its format tables and the model, which takes the release
as a parameter and runs on any bench case (below); the RTL of every unit at
full size (release 1.1 frozen, releases 1.2 and 1.3 as patches); the
top-level testbench with twelve runs for each release, line and branch
coverage, mutants, and unit tests of the filter and of the removed count on
the patched RTL; the constraints of both modes; synthesis with an
equivalence proof; the floorplan, power grid, scan stitching and its order
by clock leaf, placement, clock trees, routing, the ECO stages, the
metal-only ECO on release 1.2's spare cells and the GDS merge; the flow
timed at the sign-off RC corners; the equivalence of each release's routed
netlist with its RTL; the project's own scan shift, four-state reset,
pass-through, clock figure and link loop checks on the three routed
designs; the hand-off views and their check, and the comparison of release
1.3's timing models with release 1.2's; the masks that release 1.3 changes;
the integration notes with the spare cells left; two builds of each of
releases 1.1, 1.2 and 1.3 equal byte for byte; and the rebuild of the three
from a clean checkout with the release bars (run 22).

What is open: the block has no metal fill, so the kit's density rules fail
on it (run 21, release 1.3; run 19, release 1.2; run 12, release 1.0), and
its timing was signed off without
fill; the chip's fill must bring the block's area to the kit's densities
(the integration notes give the figures). The command's RTL match rests
some compare points on random simulation, and the number moves from run to
run: 1,989 of 65,195 in run 15 (release 1.1), 1,987 of 65,285 in run 17
(release 1.2), 1,988 of 65,375 in run 21 (release 1.3); the project's own
equivalence proof of each routed netlist is complete. Five mutants of the
standard draw survive, with their arguments in the mutant record. Two
hand-made faults of the removed count survive the block bench (a restart at
frame start alone, and `frame_open` left out of the removal, which no
output shows; the second survives the unit tests too), and the plan's read
bound of 129 cycles for the held count misstates the pipeline (the RTL
reads it 3 to 131 cycles after its first write; the specification states
131, and the test of 129 stays a strict expected failure). The ECO
assignment's path model reads about 1 ns pessimistic against the routed
timing, so it ranks layouts rather than predicting them. Of the spare flops
left, most hang on clock leaves behind clock gates; a fix that needs a
free-running spare flop moves its clock pin in metal, as release 1.3's 30
did. The cell area stays above the requirements' estimate (above). The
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
| `rtl/` | SystemVerilog, one module per file; `zel.sv` is the top (release 1.1, frozen) |
| `eco/` | the patches of releases 1.2 and 1.3 to the RTL and design file, and each ECO's configuration |
| `model/` | bit-exact Python model (`model/zel/`) |
| `tb/` | top-level self-checking testbench |
| `tests/` | model and unit tests (pytest), test cases in `tests/cases/` with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages, one Tcl script each, and the floorplan check |
| `tools/` | the team's synthesis, place-and-route, simulation and equivalence tools: commands, scripts and versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of release 1.1 (`zel.toml`), release 1.2 (`zel_eco.toml`) and release 1.3 (`zel_metal.toml`), locked limits and the IR-drop sources (the chip's TopMetal2 landing points); nothing is pending |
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
It then builds release 1.2 from release 1.1's ECO stage (the patched
copy's synthesis, the ECO, fill) and runs its own routed checks, and builds
release 1.3, the released layout, from release 1.2's final database (the
second patched copy's synthesis, the metal-only ECO stage, the final views):
on it the same own routed checks with release 1.2's stitch record, the
sign-off command's lock, design, bench (twelve runs, `removed_count` among
them), coverage and mutant checks on release 1.3's patched RTL, its
placement, macro, grid, routing and antenna checks and its frozen check
against release 1.2's final layout, and the proof of release 1.3's routed
netlist against its patched RTL. Release 1.2's proof and sign-off checks run
in `make signoff`. These parts run side by side as their inputs are ready,
five at a time (`CI_JOBS`), the later releases' tools on cores of their own
(`CI_ECO_CPUS`), and each part's output is printed when it ends.
`.ci/run` on a clean clone of commit 7dd735f with an empty HOME and a bare
PATH, alone on the machine, passed in 27.4 minutes (run 22).

`make gds` builds release 1.1's layout, and `make release-1.2` the
release 1.2 layout from it: the patched copy of the RTL and its synthesis
(`make eco-copy`, `make eco-synth`, in `build/eco12/`), the ECO stage on
release 1.1's routed database, fill and GDS (in `build/zel12/`). `make
release-1.3` builds release 1.3 from release 1.2's final database: the
second patched copy and its synthesis (`make eco13-copy`, `make
eco13-synth`, in `build/eco13/`), and the metal-only ECO stage (the cut of
the new cones, their mapping onto the spare kinds, the costing, the
assignment to spare cells, the connections and the routing of the touched
nets, in `build/zel13/metal/` and `build/zel13/eco/`), the final views and
GDS (in `build/zel13/`). `make digests`, `make digests-1.2` and `make
digests-1.3` write the SHA-256 digests of each release's routed DEF, routed
netlist and GDS and compare them with `runs/layout.sha256`,
`runs/layout-1.2.sha256` and `runs/layout-1.3.sha256`; they fail on any
difference.

`make views` writes release 1.1's hand-off views (GDS, LEF, Liberty of both
modes at the slow and fast corners, netlists with and without supplies,
SPEF at nominal and at each RC corner, stand-alone constraints of each mode
and corner) and `make check-views` checks them; `make checks-1.2` and `make
checks-1.3` write and check the later releases' in `build/zel12/views/` and
`build/zel13/views/` and run their own checks, and `make
compare-models-1.3` compares release 1.3's timing models with release
1.2's. `make gds-compare-1.3` lists the GDS layers that release 1.3 changes
against release 1.2 and fails if one lies below Metal1. `make signoff`
signs off releases 1.1, 1.2 and 1.3 in turn, each with all of the own
checks (`SIGNOFF_ARGS=--release` adds the release bars). `make drc-extra`,
`make drc-density` and their `-1.2` and `-1.3` twins run the kit's extra
DRC rules and its density rules on each release's GDS, outside `make ci`
and `make signoff`. `make spare-table-1.3` writes `doc/spare_cells.csv`
from release 1.3's routed DEF with the spare cells that it uses. Results
land in `build/`.
