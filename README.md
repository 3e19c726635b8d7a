# Ravello-ZEL

Ravello-ZEL is a sub-pixel edge locator for a 130 nm gauging vision
processor, in IHP SG13G2. It takes a 2,048 x 1,536 pixel stream at two 12-bit
pixels per `clk_pix` cycle, finds edge candidates with a 3 x 3 gradient and
non-maximum suppression, measures each one with first- and second-order
Zernike moments over a 7 x 7 window, solves for the edge's angle, distance
and step height, corrects the position through a 33 x 25 calibration grid,
links it to the contour of the row above, and writes 64-bit records into a
dual-clock FIFO that the fabric drains at 75 MHz. A configuration register,
`step_min`, drops candidates whose step height is below a floor before
they are numbered, and each row marker reports how many it dropped. A
145-bit frame-store write bus crosses the block with exactly two register
stages. The block is one flat level, `zel`, with twelve SRAM macros and
about 135,000 placed cells, 155 groups of spare cells among them.

There are two parts. Release 2.2 is the 125 MHz speed grade (`clk_pix` at
8.000 ns, 250 Mpixel/s), and release 1.3 the 112 MHz part (8.928 ns,
224 Mpixel/s). They have the same records and bench words and the same
outline, pin places and pin order. Release 2.2 gives no markers to a frame
that ends before it presents a slot, and it is a new set of base layers.
Release 2.2 replaces release 2.1, whose contour writer could judge a frame
cut by a packet right after pair 3 of its row 6 with the next frame's
step-height floor. Release 2.1 had replaced release 2.0, the first 125 MHz
release, whose front could lose frame markers after a frame restarted right
behind a capped row or a run of frame starts a few cycles apart.

![Routed layout](runs/routed-2.2.png)

The picture is the routed design of release 2.2 (run 28, commit 446d91d):
line-store SRAMs in rows along the north and south edges, the grid, link and
FIFO macros in the east column, and the pass-through corridor along the
south edge.

## Status

Release 2.2, the 125 MHz speed grade, is released as commit 67638ca. On
the layout of commit 446d91d, `signoff run signoff/zel_125.toml --record`
gave SIGNOFF PASS with the locked `zel_125` limits and the goals of release
2.0 (release 1.1's die, 2,502,000 um2 of cells), and all of the project's
own checks (`make checks`) passed (run 28). A clean clone of commit
67638ca, whose layout inputs are those of 446d91d, passed CI, built the
routed DEF, netlist and GDS equal to `runs/layout-2.2.sha256`, and gave
SIGNOFF PASS with `make signoff SIGNOFF_ARGS=--release` and the record
check against run 28 (run 29). Later commits change documents and run
records alone. Release 1.3 (commit 683b3e1, signed off in run
21, rebuilt in run 22) stays the 112 MHz part. Release 2.1 (commit fb6449e,
runs 26 and 27) and release 2.0 (commit cb10021, runs 24 and 25) are
replaced.

Release 2.2 makes two changes to release 2.1, both written up in run 28:

- The gradient copies the shadow `step_min` with the threshold and the
  region when a frame's start leaves the front, and the contour writer
  takes its floor from that copy (commit 28c32cf). The writer had loaded
  its floor from the shadow register when the frame start reached it, 40
  cycles after pair 3 of the frame's row 6; a packet that cut that row and
  a frame-start word right behind it (3 to 34 cycles after the pair) gave
  the cut frame the next frame's floor. An assertion checks the writer's
  copy in every simulation (commit ef20709). Every other frame gives
  release 2.1's words, and so does every committed bench case.
- The clock-tree stage gives drive 8 to each tree cell whose wire runs down
  to a pass-through leaf buffer that the stage moved to its registers
  (commit 446d91d). The first layout of the fix had 20 such cells at drive
  1 and 2, and its pass-through registers' clock came 0.876 ns after the
  mean, over the 0.5 ns port-skew limit.

No pipeline stage was added and no latency changed.

| figure | release 1.3, 112 MHz (run 21, e6ac135) | release 2.1, 125 MHz (run 26, d30093f) | release 2.2, 125 MHz (run 28, 446d91d) |
|---|---|---|---|
| `clk_pix`, setup uncertainty | 8.928 ns, 0.268 ns | 8.000 ns, 0.240 ns | 8.000 ns, 0.240 ns |
| `clk_fab` | 13.333 ns | 13.333 ns | 13.333 ns |
| placed standard cells | 133,491 | 134,869 | 135,008 |
| standard-cell area (goal) | 2,446,270 um2 (2,451,000) | 2,471,982 um2 (2,502,000) | 2,472,174 um2 (2,502,000) |
| synthesized cells with scan flops, utilization at the floorplan | release 1.1's frozen netlist, 2,188,226 um2, 62.9% | 2,202,235 um2, 63.31% (budget about 2,234,000 um2) | 2,205,723 um2, 63.41% (budget about 2,234,000 um2) |
| routed utilization | 75.3% | 76% | 76% |
| die | 1,886.88 x 2,831.22 um (5,342,172 um2) | the same outline, pins and pin order | the same outline, pins and pin order |
| power, `workload` run, typical corner | 78.98 mW, clock network 15.28 mW (19%) | 89.39 mW, clock trees and gates 16.96 mW (19%) | 90.49 mW, clock trees and gates 18.55 mW (20%) |
| setup, slow corner, 5% OCV | +0.461 ns (FIFO1 BIST read) | +0.268 ns (LS2 read) | +0.187 ns (LS0 read) |
| hold, fast corner | +0.050 ns (FIFO0 read data) | +0.076 ns (grid node data into GRID) | +0.079 ns (`pass_in_data` into its register) |
| link loop, single cycle, no exception (slow, fast) | +2.273 ns, +6.105 ns | +1.834 ns, +5.368 ns | +1.840 ns, +5.412 ns |
| `clk_pix` insertion at the flops, slow (least, mean, greatest) | 2.056, 2.212, 2.449 ns | 1.929, 2.097, 2.401 ns | 2.019, 2.116, 2.277 ns |
| `clk_pix` insertion at the flops, fast | 0.876, 0.941, 1.016 ns | 0.872, 0.935, 1.173 ns | 0.847, 0.893, 0.980 ns |
| `clk_fab` insertion at the flops, slow | 1.577, 1.856, 2.039 ns | 1.456, 1.800, 2.049 ns | 1.833, 1.955, 2.054 ns |
| clock skew at the flops, slow (range), clock slew (typical) | 0.46 ns, 110 ps | 0.47 ns, 69 ps | 0.26 ns, 73 ps |
| port skew against the mean arrival, slow (limit 0.5 ns) | 0.156 ns `clk_pix`, 0.278 ns `clk_fab` | 0.288 ns `clk_pix`, 0.346 ns `clk_fab` | 0.126 ns `clk_pix`, 0.117 ns `clk_fab` |
| SRAM clock lead as built (asked 0.6 ns), slow | about 0.5 ns | 0.63 to 0.86 ns by macro | 0.52 to 0.78 ns by macro |
| static IR drop, VDD / VSS (limit 3%) | 0.114% / 0.098% | 0.142% / 0.116% | 0.152% / 0.109% |
| scan chains (at most 2,000 flops) | 16, longest 1,408 | 16, longest 1,384 | 16, longest 1,385 |
| spare groups | 153, 8 flops on free-running leaves; release 1.3 used 187 cells | 155, all 155 flops on free-running leaves | 155, all 155 flops on free-running leaves |
| internal loads on output pin nets | not counted | 0 | 0 |
| latencies | pass-through 2 cycles; those of the specification | unchanged | unchanged |
| coverage, mutants | 98.8% lines, 97.1% branches; 28 of 30, 17 of 20 | 98.8% lines, 97.1% branches; 28 of 30, 17 of 20 | 98.8% lines, 97.1% branches; 28 of 30, 17 of 20 |

The figures of each column come from its run's sign-off report and the
project's own checks on that layout (`make clock-report`, `make link-loop`;
`make checks-1.3` at 683b3e1, `make checks` at fb6449e and here). The pixel
rate of 250 Mpixel/s rests on the sign-off setup slack at 8.000 ns at both
corners (run 28), since the bench prints the rate from its own stimulus and
its gate-level runs carry no delays.

| target | specification | release 2.2 | run, commit |
|---|---|---|---|
| pixel rate | 250 Mpixel/s at 125 MHz | setup +0.187 ns at 8.000 ns, slow corner; the bench at 8.0 ns streams 250.0 Mpixel/s | sign-off run 28, 446d91d |
| record overflows over a 32-row dense band | 0 | 0; every word equal to the model | bench `workload` at 8.0 ns, run 28 |
| function | release 1.3's records for every frame with slots; no markers for a frame without slots; each frame judged with the registers that its own frame-start word loaded | all 12 bench runs pass at `+period_ns=8.0` on the RTL, the synthesis and the routed netlist; the frame-marker and frame-copy block tests pass with two lanes and with one | sign-off run 28; `tests/test_frame_markers_rtl.py`, `tests/test_frame_copies_rtl.py` |
| contour writer's event queue | no input at the pixel port overruns it | at most two events held, by the front's rule; its overflow assertion silent in every RTL simulation | specification (Contour writer); bench and block tests |
| die area | at most 5,602,762 um2 (locked); release 1.1's die as the release's goal | 5,342,172 um2 | sign-off run 28 goals |
| outline, pin places, pin order | those of release 1.3 | equal: the pin tables written from the routed DEF equal the committed ones | `make check-pins`, run 28 |
| setup, slow corner, 5% OCV, both clocks | WNS >= 0 at 8.000 and 13.333 ns | +0.187 ns | sign-off run 28 |
| hold, all corners, both modes | >= 0 | +0.079 ns | sign-off run 28 |
| link loop, single cycle, no exception | positive at both corners | +1.840 ns slow, +5.412 ns fast, 25 cells deep; no exception on it | `make link-loop`, run 28 |
| port skew against the mean arrival | 0.5 ns | 0.126 ns, 0.117 ns | sign-off run 28 |
| pass-through latency | exactly 2 cycles | 2 cycles in all 12 RTL bench runs, on both netlists, and in simulation of the routed netlist | bench, gatesim, `passthrough-check`, run 28 |
| scan chains | at most 2,000 flops | 16, longest 1,385; all shift in simulation of the routed netlist | `make checks`, run 28 |
| clock gating | throughout | 241 gates; every register's clock proved equal to the synthesized netlist's | sign-off run 28 |
| routing layers | signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1 | as required | sign-off run 28 |
| router and antenna violations | 0 | 0 | sign-off run 28 |
| static IR drop | 3% per rail | 0.152% VDD, 0.109% VSS | sign-off run 28 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | sign-off run 28 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.8%, 97.1%; 28 of 30, 17 of 20 | sign-off run 28 |
| hand-off views | GDS, LEF, Liberty at both corners, netlist with SPEF, SDC | all written and checked, 0 failures; models compared with release 2.1's arc by arc | `make checks`, `make compare-models-2.1`, run 28 |
| kit's extra DRC rules, metal density | | 0 markers of 862 extra rules; density fails without fill on every metal's minimum, as on releases 1.0 to 2.0 | run 29 |
| release rebuild | a clean checkout with empty build folder and HOME passes with the release bars | CI passed; DEF, netlist and GDS equal to the committed digests; `make signoff SIGNOFF_ARGS=--release`: SIGNOFF PASS, 31 passed, nothing left out, the record check against run 28 passed | run 29, 67638ca |

What is closed: the specification with the register map and the row
marker by release, the bounds that depend on the clock ratio at 112 and
125 MHz, the front's frame-marker rule and the contour writer's event bound,
where each frame's register copies are taken, its format tables and the
model; the RTL of every unit at full size (release 2.2: release 2.0's freeze
at db36735, the front's change at 4ed0700 and the floor copy at 28c32cf);
the top-level testbench with twelve runs at 8.0 ns, line and branch
coverage, mutants, the block tests of malformed frames and of frames cut in
row 6 with two lanes and one, and unit tests of the filter, the removed count, the FIFO and
contour writer at both clock ratios and the line store's enable copies; the
constraints of both modes at 8.000 ns; synthesis with an equivalence proof;
the floorplan with release 1.3's pin places, power grid, spare groups, scan
stitching and its order by clock leaf, placement, clock trees with output
pins free of internal loads and strong drivers above the pass-through
leaves, routing, the ECO stage and the GDS merge; the
equivalence of the routed netlist with the RTL; the project's own scan
shift, four-state reset, pass-through, clock figure, link loop, pin place,
spare clock and output pin load checks; the hand-off views and their check,
and the comparison of release 2.2's timing models with release 2.1's.

What is open: the block has no metal fill, so the kit's density rules fail
on it (run 12 and later on releases 1.0 to 1.3, release 2.0 in run 25,
release 2.2 in run 29; not run on release 2.1), and its timing was
signed off without fill; the chip's fill must bring the block's area to the
kit's densities. The command's RTL match rests some compare points on
random simulation (1,962 of 65,411 in run 28); the project's own
equivalence proof of the routed netlist is complete, at eight threads (at
four its search left 19 bits of an edge solver's product undecided after an
hour). Five mutants of the standard draw survive, with their arguments in
the mutant record. Two hand-made faults of the removed count survive the
block bench (a restart at frame start alone, and `frame_open` left out of
the removal, which no output shows; the second survives the unit tests
too), and the plan's read bound of 129 cycles for the held count misstates
the pipeline (the RTL reads it 3 to 131 cycles after its first write; the
specification states 131, and the test of 129 stays a strict expected
failure). No noise analysis was run; the place-and-route tool's coupling
estimate, which flagged the `clk_fab` reset synchronizer's output on
`scan_out[15]`'s wire in releases 1.1 to 2.0, flags no net in releases 2.1
and 2.2. `pass_out_valid` leaves 3.93 to 4.22 ns after `clk_pix` in the
slow-corner timing model, since the buffer that drives it stands far from
its pin; the pass-through outputs keep 0.958 ns of setup slack at the slow
corner (sign-off run 28, as the integration notes give under Timing at the
boundary). The
`pass_in_*` inputs need about 0.5 ns more hold at the pins than in release
2.1 (1.07 to 1.50 ns at the slow corner in the timing models), inside their
budget, and hold the block's least hold slack, +0.079 ns at the fast
corner. The cell
area stays above the requirements' estimate. The block is one flat level, so
there is no flat-timing script across levels, and it was not timed flat
inside a chip. The tools are listed in `tools/README.rst`.

## Rebuilding a release

Each release is rebuilt from its own commit, in a clean checkout with an
empty build folder, where the sign-off command finds the locked files in
the checkout's parent folder:

| release | commit | command | record |
|---|---|---|---|
| 2.2, 125 MHz | 67638ca | `make signoff SIGNOFF_ARGS=--release`, then `make digests` (against `runs/layout-2.2.sha256`) | run 29 |
| 2.1, 125 MHz | fb6449e | `make signoff SIGNOFF_ARGS=--release`, then `make digests` (against `runs/layout-2.1.sha256`) | run 27 |
| 2.0, 125 MHz | cb10021 | `make signoff SIGNOFF_ARGS=--release`, then `make digests` (against `runs/layout-2.0.sha256`) | run 25 |
| 1.3, 112 MHz | 683b3e1 | `make signoff SIGNOFF_ARGS=--release` (releases 1.1, 1.2 and 1.3), then `make digests-1.3` | run 22 |
| 1.2 | 3041ee2 | `make signoff SIGNOFF_ARGS=--release`, then `make digests-1.2` | run 19 |
| 1.1 | 1ffd7c5 | `make signoff SIGNOFF_ARGS=--release`, then `make digests` | run 16 |
| 1.0 | 87f7981 | `make signoff SIGNOFF_ARGS=--release` | run 11 |

A checkout of a release before 2.0 lacks the `zel_125` limits that the
locked files now hold, so its lock check reports them missing; that
release's own rebuild record stands.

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
| `doc/` | specification, interface, floorplan, integration notes, design review (reStructuredText), pin tables and the spare-cell table |
| `rtl/` | SystemVerilog, one module per file; `zel.sv` is the top (release 2.2) |
| `model/` | bit-exact Python model (`model/zel/`) |
| `tb/` | top-level self-checking testbench |
| `tests/` | model, unit and block tests (pytest), test cases in `tests/cases/` with their generator |
| `constraints/` | SDC for the `func` and `shift` modes at 8.000 ns |
| `flow/` | layout stages, one Tcl script each, the pin places, and the floorplan check |
| `tools/` | the team's synthesis, place-and-route, simulation and equivalence tools: commands, scripts and versions (see `tools/README.rst`) |
| `signoff/` | the 125 MHz part's sign-off configuration (`zel_125.toml`), the locked limits and the IR-drop sources (the chip's TopMetal2 landing points); nothing is pending |
| `eco/` | the ECO patches, stages, scripts and sign-off configurations of releases 1.2 and 1.3, outside the build and CI; they run at commit 683b3e1 (see `eco/README.rst`) |
| `runs/` | run table, run records, layout digests and pictures |

Each release builds from its own commit (above). The ECO files of releases
1.2 and 1.3 stand in `eco/` and run at commit 683b3e1.

## Building and testing

The tools are those installed on the design machine: the team's tools listed
in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with pytest and
NumPy, git, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff` result of SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It places release 2.2 (synthesis, floorplan, scan, power grid, spare groups,
placement) and checks it against the floorplan and scan targets, runs the
model, unit and clock-ratio tests, the sign-off command's lock, design,
bench, coverage and mutant checks and its early checks on the placed design,
then builds through detailed routing and the ECO stage, holds the routed
design to zero violations and non-negative slack in every check that
sign-off times (register paths, recovery and removal, the crossing bounds
and the clock gate enables, at both RC corners), reports the clock figures
and the link loop, compares the pin tables with the committed ones, follows
every spare flop's clock to the port, holds every output pin net free of
internal loads, runs the scan shift, four-state reset and pass-through
checks on the routed netlist, runs the sign-off command's placement, macro,
grid, routing and antenna checks on it, and proves the routed netlist equal
to the RTL (eight threads on cores 4 to 11). These parts run side by side as
their inputs are ready, four at a time (`CI_JOBS`), and each part's output
is printed when it ends. `.ci/run` on a clean clone with an empty HOME and a
bare PATH passed in 19.6 minutes on commit 67638ca, beside two DRC runs
(run 29).

`make gds` builds release 2.2's layout, `make digests` compares its routed
DEF, netlist and GDS with `runs/layout-2.2.sha256`, and `make views` writes
its hand-off views (GDS, LEF, Liberty of both modes at the slow and fast
corners, netlists with and without supplies, SPEF at nominal and at each RC
corner, stand-alone constraints of each mode and corner). `make checks`
runs all of the project's own checks on the routed design, the views check
and the equivalence proof among them, and `make signoff` runs them and then
the sign-off command (`SIGNOFF_ARGS=--release` adds the release bars).
`make compare-models-2.1` compares the timing models with release 2.1's,
which it builds from commit fb6449e in a worktree under `build/` (about 15
minutes; `RELEASE21_VIEWS` may name views already built), and `make
compare-models` with release 1.3's, from commit 683b3e1 (about an hour). `make path-classes
PATH_STAGE=place PATH_SLACK=0.5` sorts a stage's setup endpoints by class.
`make drc-extra` and `make drc-density` run the kit's extra DRC rules and
its density rules on the GDS, outside `make ci` and `make signoff`. `make
spare-table` writes `doc/spare_cells.csv`. Results land in `build/`.
