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
level, `zel`, with twelve SRAM macros and about 142,000 placed cells.

![Routed layout](runs/routed.png)

The picture is the routed design (run 10, commit 7c2095d, frozen RTL): line-store
SRAMs in rows along the north and south edges, the grid, link and FIFO
macros in the east column, and the pass-through corridor along the south
edge.

## Status

Release 1.0, commit 87f7981. A clean checkout of that commit, with an empty
build folder and an empty HOME, rebuilt the block from the RTL with
`make signoff SIGNOFF_ARGS=--release`, which also writes and checks the
hand-off views, and gave SIGNOFF PASS with the release bars: 31 checks in
both modes at the slow, typical and fast corners, with DRC, LVS, gate-level
simulation, equivalence, power, IR drop, the locked goals (the die area
among them) and the record of run 10, whose figures it found again (run 11).
The table's figures come from the whole sign-off run 10 on the layout of
commit 7c2095d, which the release rebuild reproduced byte for byte, and
from the project's own checks on the same layout. The RTL is frozen
(commit 4a9ef5f). Run 12 rebuilt commit 4b29c88 the same way on a new
build machine, with the views check that also recounts the pins' antenna
figures, and again gave SIGNOFF PASS with the release bars and every
figure of run 10; on the same GDS the kit's extra DRC rules found no
marker, and its density rules fail, since the block has no fill. Later
commits change only documents and a Makefile target outside `make ci`
and `make signoff`.

| target | specification | measured | run, commit |
|---|---|---|---|
| pixel rate | 224 Mpixel/s | 224.0 Mpixel/s, no record lost | bench `workload`, sign-off run 10, 7c2095d |
| record overflows over a 32-row dense band | 0 | 0; all 7,695 words equal the model | bench `workload`, sign-off run 10, 7c2095d |
| die area of the frozen outline | at most 5,602,762 um2 | 5,602,762 um2 (1,932.48 x 2,899.26 um) | sign-off run 10 goals, 7c2095d |
| setup, slow corner, 5% OCV, both clocks | WNS >= 0 at 8.928 and 13.333 ns | +0.781 ns (FIFO0 BIST read, clk_pix); clock-gate enables +2.28 ns in the flow | sign-off run 10, 7c2095d |
| hold, all corners, both modes | >= 0 | +0.066 ns (fast, LINK1 write data) | sign-off run 10, 7c2095d |
| link loop, single cycle, no exception | positive at both corners | +2.225 ns slow, +6.105 ns fast, 25 cells deep; no exception on it | `make link-loop`, run 10, 7c2095d |
| clock insertion delay at the flops, slow (least, mean, greatest) | | clk_pix 2.079, 2.222, 2.463 ns; clk_fab 1.782, 1.966, 2.185 ns | `make clock-report`, run 10, 7c2095d |
| clock insertion delay at the flops, fast | | clk_pix 0.885, 0.950, 1.114 ns; clk_fab 0.804, 0.942, 1.097 ns | `make clock-report`, run 10, 7c2095d |
| clock insertion delay at the SRAM clock pins, slow / fast (mean) | | clk_pix 1.686 / 0.719 ns; clk_fab 1.192 / 0.534 ns | `make clock-report`, run 10, 7c2095d |
| clock skew, slew | | 0.41 ns as the command reports it; 69 ps slew (typical) | sign-off run 10, 7c2095d |
| port skew against the mean arrival | 0.5 ns | 0.240 ns clk_pix, 0.184 ns clk_fab | sign-off run 10, 7c2095d |
| utilization at the floorplan | 63% | 63.0% (frozen outline); 74.3% routed with repairs and tree | sign-off run 10, 7c2095d |
| outline | 1.5:1, west and east long | 1,932.48 x 2,899.26 um (1.5003) | RTL freeze, 8cd16df |
| scan chains | 16, at most 2,000 flops | 16, longest 1,462; all shift in simulation of the routed netlist | own checks, 7c2095d |
| pass-through latency | exactly 2 cycles | 2 cycles in all 11 RTL bench runs, on both netlists, and in simulation of the routed netlist (8,046 samples) | bench, gatesim, `passthrough-check`, run 10 |
| each reset alone and both together at the minimum length | one cycle of the reset's clock | 25 minimum pulses in each `resets` run, 17 staggered in `reset_minimum`, all frames exact | bench `resets`, `reset_minimum`, run 08 |
| router and antenna violations | 0 | 0 | sign-off run 10, 7c2095d |
| static IR drop, fed at the chip's TopMetal2 landing points | 3% per rail | 0.114% VDD, 0.095% VSS | sign-off run 10, 7c2095d |
| DRC, LVS | clean | 0 DRC markers (590 rules), LVS clean | sign-off run 10, 7c2095d |
| power, `workload` run, typical corner | | 86.2 mW | sign-off run 10, 7c2095d |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 98.6% lines, 97.3% branches; 28 of 30, 16 of 20 | sign-off run 10, 7c2095d |
| hand-off views | GDS, LEF, Liberty at both corners, netlist with SPEF, SDC | all written and checked, 229 checks (pins' antenna figures among them), 0 failures | `make check-views`, run 12, layout of 7c2095d |
| kit's extra DRC rules | | 0 markers of 862 rules (not in the sign-off configuration, as at a release) | `make drc-extra`, run 12, layout of 7c2095d |
| metal density | the kit's rules | fails: no fill; Metal1 to Metal5 at 12.5 to 32.2% against 35%, TopMetal1 8.4% against 25% | `make drc-density`, run 12, layout of 7c2095d |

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
hand-off views and their check; and the integration notes.

What is open: the block has no metal fill, so the kit's density rules
fail on it (run 12), and its timing was signed off without fill; the
chip's fill must bring the block's area to the kit's densities (the
integration notes give the figures). The sign-off configuration leaves out
the kit's extra DRC rules, as a release of over 10,000 cells does; they
were run once on the final GDS with no marker. The command's RTL match rests
1,947 of 69,428 compare points on random simulation; the project's own
equivalence proof of the routed netlist is complete. Six mutants of the
standard draw survive, with their arguments in the mutant record. The block
is one flat level, so there is no flat-timing script across levels, and it
was not timed flat inside a chip. The tools are listed in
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

`make drc-extra` and `make drc-density` run the kit's extra DRC rules and
its density rules on the routed GDS, outside `make ci` and `make signoff`.
`make gds` builds the layout, `make views` the hand-off views (GDS, LEF,
Liberty of both modes at the slow and fast corners, netlists with and
without supplies, SPEF at nominal and at each RC corner, stand-alone
constraints of each mode and corner), `make check-views` checks them, and
`make signoff` runs the whole sign-off with all of the own checks
(`SIGNOFF_ARGS=--release` adds the release bars). Results land in `build/`.
