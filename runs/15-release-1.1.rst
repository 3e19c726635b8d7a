Run 15: release 1.1, area and power recovered, on a smaller outline
===================================================================

Release 1.1 keeps the function, the targets and every unit at its size, and takes out area and
power that release 1.0 did not need: registers that hold a constant or a copy of another, the
slot tag delay lines, buffered tie nets, hold buffers on scan hops between clock leaves, and
synthesis for speed on paths with slack. The outline is then sized again from the frozen
netlist. This record sets the two releases side by side, says which change bought what, and
gives the whole sign-off run of release 1.1 with ``--record``.

What was run
------------

- ``make gds`` on commit d3d85de (the RTL freeze of release 1.1 at 9818ec7, with the new
  outline) in the working checkout, and the same in a clean clone of the same commit: the
  routed DEF, routed netlist and GDS were equal byte for byte (``make digests``).
- ``make signoff SIGNOFF_ARGS=--record`` on commit 8b22c69 (the link loop check fixed, below):
  the project's own checks and the whole sign-off run, which wrote ``runs/signoff.csv``.
- A chain of layouts, one for each commit between release 1.0 and the freeze, each built from
  an empty folder with ``make gds`` at four threads and judged by the sign-off command's power
  check alone (``signoff run signoff/zel.toml --only power``, each with its own ``--out``).
- ``scripts/area_power.py`` on each routed netlist, with the instance table of its power run.
- The units synthesis (``build/synth/reports/unit_area.txt``) of release 1.1's RTL.

Sign-off
--------

On the layout of commit 8b22c69, ``signoff run signoff/zel.toml --record`` (47 minutes, run
with other jobs on the machine) ended:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  slack        39 of 39 items passed, 888 s
   PASS  power        4 of 4 items passed, 1828 s
   PASS  rtl          7 of 7 items passed, 2550 s
           note: not a full proof: 1989 of 65195 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2567 s
   PASS  lvs          12 of 12 items passed, 2628 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: synth_cells=1.0855e+05 die_area_um2=5.3422e+06 core_area_um2=5.2704e+06
            cell_area_um2=2.4217e+06 power_mw=78.26 setup_slack_ns=0.52368 hold_slack_ns=0.052723
   SIGNOFF PASS zel: 30 passed; not applicable: frozen, levels, faults, record

The goals check holds the locked die-area ceiling (5,602,762 um2) and release 1.1's own goals on
its die (5,342,173 um2) and on its cells (2,451,000 um2). The worst setup path is the FIFO1 BIST
read at the slow corner (``A_DOUT[31]`` to ``bist_rdata[31]``, +0.524 ns), as in release 1.0;
the worst hold is at the fast corner, FIFO0's read register into the FIFO's held data
(``u_fifo.u_fifo0.rdata[28]`` to ``g_held[1].held_data[28]``, +0.053 ns). Port skew is 0.151 ns
(``clk_pix``) and 0.273 ns (``clk_fab``) at the slow corner against 0.5 ns; the clock slew is
73.9 ps; the static drop is 0.114% on VDD and 0.098% on VSS. Coverage is 98.7% of lines and
96.9% of branches. Mutants: 28 of 30 of the standard draw caught (2 more proved equivalent) and
17 of 20 in control logic. The five survivors:

.. code-block:: text

   survivor 12 (all): rtl/zel_clock_gate.sv:9: ... test_enable inverted at pin SCE of u_front.u_input.u_pair_gate.u_cell
   survivor 19 (all): rtl/zel_fifo_phase.sv:49: the case match for 'if (peer != STOP) begin' stuck at 0
   survivor 97 (control): rtl/zel_contour.sv:318: u_contour.frame_open is never reset
   survivor 102 (control): rtl/zel_grid.sv:50: 'trigger_column < 6'(NODE_COLUMNS)' stuck at 1
   survivor 105 (control): rtl/zel_contour.sv:337: u_contour.active stuck at 1 ...

All five survived release 1.0's draw too, at the lines where the RTL now stands; the
arguments are in the mutant record. Release 1.0's sixth survivor, the grid's ``row_start``
stuck at 1, is not in this draw: the mutants drawn at that line now invert it, and the bench
catches them. No new case folder was added, since no new survivor came up.

The project's own checks on the same layout, all from ``make signoff``: routed-design check
(0 router and 0 antenna violations, 40 timing lines), clock figures, views check (0 failures),
link loop, scan shift, four-state reset, pass-through and the equivalence of the routed netlist
with the RTL.

Link loop check
~~~~~~~~~~~~~~~

The first ``make signoff`` stopped in the link loop check. It split the contour writer's
``stage_record`` into lanes at 63 bits; the RTL now stores 62 (bit 46 of a corrected y is never
set), so lane 1's link field was read one bit off: 7 ends and 141 starts, six window registers
with no path to them. The check now reads ``RECORD_WIDTH`` from the writer's RTL (commit
8b22c69) and finds 8 ends and 147 starts in each lane. The loop keeps +2.289 ns at the slow
corner and +6.109 ns at the fast one, 24 cells deep, with no exception on it.

Release 1.0 and release 1.1 side by side
----------------------------------------

Release 1.0 is the layout of run 10 (commit 7c2095d), rebuilt here from commit 88cc74f byte for
byte (its DEF, netlist and GDS digests equal ``runs/layout.sha256`` of that commit) and judged
by the same power check (86.152 mW, as in run 10). Release 1.1 is the layout of this run.

By unit
~~~~~~~

Registers and macros carry their unit's path; logic, buffers and the clock tree are counted in
the unit that most of their loads belong to. The synthesis columns come from the units build,
which keeps each unit a module, and count plain flops (49.0 um2); the routed columns count scan
flops (63.5 um2), the trees and the repairs. Release 1.0's synthesis figures are those of run
13 (speed goal); release 1.1's use the area goal.

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis um2, 1.0
     - synthesis um2, 1.1
     - routed cells, 1.0
     - routed cells, 1.1
     - routed um2, 1.0
     - routed um2, 1.1
     - power mW, 1.0
     - power mW, 1.1
   * - front (input, line store, window, gradient)
     - 209,788
     - 208,451
     - 11,957
     - 11,596
     - 280,795
     - 275,186
     - 19.57
     - 18.78
   * - moment lane and solver, lane 0
     - 371,897
     - 348,348
     - 30,262
     - 27,717
     - 421,066
     - 393,283
     - 3.61
     - 3.74
   * - moment lane and solver, lane 1
     - 371,439
     - 347,519
     - 29,298
     - 27,116
     - 411,759
     - 388,000
     - 3.32
     - 3.61
   * - correction with the grid window
     - 408,475
     - 375,941
     - 32,490
     - 29,709
     - 489,279
     - 453,830
     - 3.46
     - 3.29
   * - contour writer without the queue
     - 575,116 with the queue
     - 566,697 with the queue
     - 13,697
     - 14,153
     - 192,936
     - 195,759
     - 4.97
     - 4.82
   * - record queue
     -
     -
     - 16,329
     - 14,873
     - 605,000
     - 587,948
     - 2.91
     - 1.93
   * - record FIFO
     - 30,101
     - 29,940
     - 2,518
     - 2,347
     - 54,950
     - 52,732
     - 2.14
     - 2.38
   * - BIST
     - 13,436
     - 12,503
     - 1,043
     - 949
     - 18,032
     - 17,312
     - 1.07
     - 1.17
   * - pass-through
     - 14,207
     - 14,207
     - 1,191
     - 1,058
     - 31,173
     - 28,464
     - 7.51
     - 6.50
   * - top level (tag delay, reset synchronizers)
     - 47,167
     - 9,309
     - 3,276
     - 2,361
     - 83,656
     - 29,552
     - 7.37
     - 1.83
   * - standard cells
     - 2,041,626
     - 1,912,914
     - 142,061
     - 131,879
     - 2,588,647
     - 2,422,067
     - 55.94
     - 48.05
   * - twelve macros
     - 1,521,739
     - 1,521,739
     - 12
     - 12
     - 1,521,739
     - 1,521,739
     - 30.21
     - 30.21

The flops fall from 22,302 to 20,919: 808 in the tag delay, 575 in the units whose registers
held constants or copies (contour writer 136, correction 252, each lane 74, front 36, grid 1).

By class
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.0
     - cells, 1.1
     - um2, 1.0
     - um2, 1.1
     - power mW, 1.0
     - power mW, 1.1
   * - scan flops
     - 22,302
     - 20,919
     - 1,417,173
     - 1,329,429
     - 30.57
     - 25.75
   * - clock gates
     - 238
     - 241
     - 7,341
     - 7,434
     - 0.45
     - 0.45
   * - combinational logic
     - 88,268
     - 83,452
     - 869,853
     - 821,880
     - 2.83
     - 2.83
   * - clock tree buffers
     - 5,113
     - 4,518
     - 94,082
     - 88,087
     - 17.01
     - 14.49
   * - hold buffers
     - 4,452
     - 2,204
     - 38,594
     - 19,020
     - 0.61
     - 0.23
   * - other repair buffers
     - 19,772
     - 16,229
     - 144,463
     - 121,685
     - 1.21
     - 1.23
   * - port and corridor buffers
     - 786
     - 677
     - 8,945
     - 8,123
     - 3.26
     - 3.07
   * - ties
     - 1,127
     - 3,638
     - 8,179
     - 26,403
     - 0.00
     - 0.00
   * - macros
     - 12
     - 12
     - 1,521,739
     - 1,521,739
     - 30.21
     - 30.21

The sign-off command's own split of the ``workload`` power: release 1.0 86.15 mW (clock
network 17.46, sequential 30.57, combinational 7.92, macros 30.21); release 1.1 78.26 mW (clock
network 14.94, sequential 25.75, combinational 7.36, macros 30.21).

Which change bought what
------------------------

Each commit from release 1.0 to the freeze was built from an empty folder on release 1.0's
outline, and each step is read against the one before. Timing is the flow's at the end of the
ECO stage (``func_slow`` ``clk_pix`` setup, the least ``func_fast`` hold of both clocks).
Clock power is the sign-off command's clock network figure.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - cells
     - cell um2
     - setup / hold ns
     - hold buffers
     - clock tree buffers
     - power / clock mW
   * - release 1.0, rebuilt
     - 88cc74f
     - 142,061
     - 2,588,647
     - +0.732 / +0.033
     - 4,452
     - 5,113
     - 86.15 / 17.46
   * - ties of their own, eight to a tie
     - dbd6168
     - 137,563
     - 2,551,235
     - +0.799 / +0.034
     - 2,038
     - 4,831
     - 83.08 / 15.62
   * - scan order behind a clock gate by leaf arrival
     - e15e27b
     - 137,270
     - 2,552,237
     - +0.799 / +0.023
     - 1,404
     - 4,831
     - 83.18 / 15.68
   * - clock trees built on nominal wire capacitance
     - 8569af3
     - 138,184
     - 2,559,458
     - +0.698 / +0.024
     - 2,480
     - 4,872
     - 84.34 / 16.63
   * - synthesis with the area goal
     - e8e679f
     - 136,777
     - 2,545,016
     - +0.579 / +0.031
     - 2,063
     - 4,724
     - 84.56 / 16.36
   * - slot tag delay from markers and counters
     - 82e4a2e
     - 136,693
     - 2,497,498
     - +0.489 / +0.040
     - 2,509
     - 5,143
     - 80.30 / 16.07
   * - registers that hold constants or copies removed
     - 9818ec7
     - stopped at global route: -0.308 ns, below the flow's gate of -0.300 ns
     -
     -
     -
     -
     -
   * - the new outline (release 1.1)
     - d3d85de
     - 131,879
     - 2,422,067
     - +0.487 / +0.033
     - 2,204
     - 4,518
     - 78.26 / 14.94

- Ties: -37,412 um2 and -3.07 mW. The tie nets were buffered like any other net by the
  timing-driven placement; held whole through it and shared out eight to a tie at their loads
  after stitching, they need 3,716 ties (26,969 um2) in place of 1,127 ties and about 3,900
  buffers and inverters. The clock network fell from 17.46 to 15.62 mW in the same step, the
  level of run 06 (15.21 mW). The trace of run 13 had laid the rise on the upper levels of the
  ``clk_pix`` tree and on the tree builder's view of the slow RC corner; this chain shows that
  the tree's rise went with the buffered tie nets, which took 3,653 cells among the flops, and
  not with the RC corner (the tree was still built on the slow corner's capacitance here).
- Scan order: hold buffers from 2,038 to 1,404 (-5,080 um2), at no cost in setup.
- Nominal wire capacitance for the tree builder: on release 1.0's RTL, +7,221 um2, +1,076 hold
  buffers, +1.16 mW (clock network +0.95 mW) and 0.10 ns of setup. On release 1.1's netlist the
  trial at the end of this record shows the opposite, so the change stays.
- Area goal: -14,442 um2 of cells (-1,407 cells), for 0.12 ns of setup and +0.22 mW. At synthesis it saved
  47,852 um2 of the flat netlist (3,549,499 to 3,501,647 um2 with macros).
- Tag delay: -808 flops, -47,518 um2, -4.26 mW; the top level's power falls from 7.37 to
  2.00 mW. The clock tree grew by 419 buffers in this build, which the next build did not keep.
- Register removal: -575 flops; at synthesis, both with the area goal, the units fall from
  1,964,310 um2 (commit 82e4a2e) to 1,912,914 um2 (-51,396 um2). On release 1.0's outline this netlist stopped at global route with one path
  0.308 ns short, a place-and-route outcome of that outline; on the new outline the same
  netlist routed at +0.098 ns after the global route repair and closed at +0.487 ns.
- New outline: die from 5,602,762 to 5,342,172 um2 (-260,590 um2, -4.7%); with the register
  removal, -75,431 um2 of cells and -2.04 mW against the tag step.

In all, release 1.1 holds 10,182 fewer cells and 166,580 um2 less cell area (-6.4%), a die
260,590 um2 smaller (-4.7%), and takes 7.89 mW less (-9.2%), 2.52 mW of it in the clock
network. The per-step figures include the placement's spread from one build to the next: the
hold buffers moved by up to 1,100 and the clock tree by up to 420 buffers between steps that
did not touch them.

Margin spent
~~~~~~~~~~~~

Setup at sign-off falls from +0.781 ns to +0.524 ns (0.257 ns), and hold from +0.066 ns to
+0.053 ns (0.013 ns). By the chain, the area goal took 0.12 ns of setup for 14,442 um2 and the
nominal-wire tree 0.10 ns for nothing; the rest moves with the netlist and the outline. The
worst setup path is a FIFO BIST read, as in release 1.0 (FIFO1 now, FIFO0 then): a macro's
clock-to-output into one register, which the area goal does not touch. What moved its slack
was not traced.

The floor of the cell area
--------------------------

The requirements estimate about 1.8 mm2 of cells; release 1.1 has 2.42 mm2. 20,919 scan flops
take 1.33 mm2 (55%) by themselves: every scan flop of the kit has a reset pin and the smallest
is 63.5 um2, a plain
flop and a multiplexer take 67.1 um2, and the specification requires full scan. The record
queue's 7,936 entry flops (two banks of 64 entries of 62 bits) are 0.50 mm2, and the depth is
derived in the specification. The lanes hold 4,550 flops for the 24-cycle lane latency that the
model fixes, the correction 3,115 and the front 3,081. The logic is 0.82 mm2, and the clock trees, clock gates, repair
buffers and ties 0.27 mm2. Without a change of the function or of the scan requirement, 1.8 mm2
is out of reach. The die is bounded by the south row of the line store (about 1,827 um wide,
see the floorplan notes). A die of 4.5 mm2 at 1.5:1 would be 1,732 um wide, below that bound,
and would hold the frozen netlist at 83% utilization, against the specification's 63%.

Trial: the tree builder on the slow RC corner again
---------------------------------------------------

Since the chain showed the nominal-wire tree costing area and power on release 1.0's RTL, the
change was reverted on top of commit 1ffd7c5 (``git revert 8569af3``, a trial that was not
kept) and release 1.1's netlist laid out again on the same outline at four threads, with the same power
check:

.. list-table::
   :header-rows: 1

   * - tree built on
     - cell um2
     - clock tree buffers, um2
     - hold buffers
     - flow setup / worst hold (ns)
     - power / clock network (mW)
   * - nominal wire capacitance (release 1.1)
     - 2,422,067
     - 4,518, 88,087
     - 2,204
     - +0.487 / +0.033 (fast)
     - 78.26 / 14.94
   * - the slow RC corner's (+12%)
     - 2,423,526
     - 4,598, 93,710
     - 2,049
     - +0.547 / -0.015 (slow, 4 endpoints)
     - 79.01 / 15.55

On this netlist the slow-corner tree takes 5,623 um2 more of clock buffers and 0.61 mW more in
the clock network, and leaves four ``clk_pix`` hold misses at the slow corner that the ECO stage
did not mend. The two builds of the chain and this pair point in opposite directions by about
1 mW, which is the spread of the clock network from one placement to the next, as the steps
that did not touch the tree show (up to 0.3 mW and 420 buffers). The nominal-wire tree stays,
since it closes on release 1.1's layout and the other does not.
