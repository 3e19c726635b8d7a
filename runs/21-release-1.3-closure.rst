Run 21: release 1.3 closed, the register names, a wrong database match and the final layout
=============================================================================================

Run 20 left release 1.3's layout (commit e90f8e2) with two failed sign-off checks, equiv and
rtl, because the used spare flops kept their spare names. This run gave the new registers their
names, found through the proof that came next a fault of the ECO's cut, fixed it and the
assignment, and closed release 1.3. Each layout below was built by ``make release-1.3`` from
the commit named, on release 1.2's final database (``build/zel12/final``, digests equal to
``runs/layout-1.2.sha256``).

Register names
--------------

A used spare flop must keep its cell's name: the frozen check and the goals count cells by
name. ``signoff run --only frozen`` on a copy of the layout with one spare flop renamed to its
register's name passed ``base_layers`` (the same masters in the same places) but gave
``cells_added`` 1 and ``cells_removed`` 1, so a renamed cell would fail the goals of no cell
added or removed. Instead, the ECO stage (``flow/release_metal.tcl``) now gives each used spare
flop's output net its register's name from the patched synthesis (``u_contour.removed_low[0]``
on ``spare_067_flop``, and so on; ``build/zel13/eco/register_names.txt`` lists the 30). A trial
of the equiv check alone, on a copy of e90f8e2's layout with 29 of the 30 output nets renamed,
paired those 29 registers, and left only the 30th unpaired.

A wrong match in the cut
------------------------

With every register paired, ``signoff run signoff/zel_metal.toml --record`` on the layout of
commit d2b3546 gave SIGNOFF FAIL on equiv alone:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 970 s
           fail registers: 2 of 20979 registers' next states differ from the synthesised netlist: u_contour.cap_removed[0], u_contour.cap_removed[1]

The patched synthesis gives ``cap_removed[lane]`` the next state ``slot & valid & (step <
floor)``. The cut (``eco_metal.py cut``) finds a net of the patched synthesis in the database
by its values over 512 random values of the shared registers, macro outputs and ports. The slot
term is a wide OR of tag registers, which is 1 in nearly every one of 512 uniform random
values, so ``slot & valid`` had the same values as the lane's ``valid[8]`` register itself, and
the assignment joined the new gate to ``valid[8]``. The design never presents a valid candidate
outside a slot, so the bench and the gate-level runs passed, but the next-state functions
differ and the proof is right to fail them. The project's own proof of that routed netlist
(``make equiv-layout`` in ``make checks-1.3``) did not pass either: it ended INCONCLUSIVE (exit
2), with no run that reaches a difference and 331 registers unpaired.

The cut now simulates the sources in five blocks, at one-probabilities of 1/2, 1/16, 15/16, 1/4
and 3/4, and takes a database net for a net of the patched synthesis only if both cones read
the same sources. ``tests/test_eco_metal.py`` builds a twelve-input OR beside a register: the
uniform simulation alone cannot tell ``or & v`` from ``v``, the new one can, and the sources of
the two cones differ. On release 1.3's netlists the new cut drops ``valid[8]`` from the
database nets of the two lanes' ``slot & valid`` and changes nothing else (the same 105 gates to
map, the same mapped cones).

Assignment
----------

The assignment's annealing had run from one seed. With the cut's two inputs changed, the same
seed gave a layout (commit 175a3dc, built as ``build/zel13b``) whose flow timing failed one
path:

.. code-block:: text

   func_slow  clk_pix   setup WNS  -0.578 ns  TNS    -0.578 ns       1 failing

from ``offer_record`` through a base OR2 and six spare gates in five groups (the select of the
row marker's bits 10:0, buffered by three inverters in series) to ``fifo_wdata[5]``, 1,350 um
of wire in all. The path model of the assignment had seen it (-1.15 ns predicted), but the
annealing had stopped in that state. The assignment now anneals from the same start with eight
seeds, each in a fresh process forked from the start, then once more from each of the best four
results with new seeds, and keeps the best worst slack of its path model; the result does not
depend on the number of processes. A first version of the restarts (commit 868a565) let a pool
process run two restarts, the second from the first's result, so that its choice depended on
the order in which the processes ran; its layout (+0.494 ns of setup in the flow) was not
signed off, and commit 447a57e replaced it.

The layout of commit 447a57e (eight restarts and the second stage) met the flow's timing
(+0.473 ns setup, +0.029 ns hold), and the sign-off run on it passed equiv and rtl, but failed
the electrical check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 281 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst spare_081_a21oi/A2 2.518 ns (at most 2.507), spare_081_nor2/B 2.518 ns (at most 2.507)

A spare inverter (``spare_027_nand2`` with both inputs joined) at (1274, 832) um drove four
loads up to 745 um away, at (1269, 1576) um. The path model computes each new net's slew but
judged only slack. The assignment's cost now counts each new net's slew above 1.5 ns, ns for ns
with the slack below the slack goal, and the restarts are ranked by the worst slack less that
excess.

The layout of commit 697f681 met the flow's timing (+0.471 ns setup, +0.014 ns hold at the fast
corner), but the flow's limit report (``final/limits.rpt``) showed ``spare_044_flop/Q`` at
0.32 pF against the flop's 0.30 pF: the flop (``late_event``) at (846, 1126) um drove loads at
x = 1,419 um and, by the scan link that a used spare flop keeps, the next flop of its chain at
x = 220 um. The path model had left that link out of a new flop's output wire. It now counts
it, and the layout of commit e6ac135 is the one signed off below. The five layouts of this run
(flow's extracted timing, ``final/timing_summary.txt``):

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup, slow (ns, flow)
     - hold, fast (ns, flow)
     - what stopped it
   * - d2b3546
     - output nets take the registers' names
     - +0.472
     - +0.033
     - equiv: ``cap_removed`` joined to ``valid[8]``
   * - 175a3dc
     - cut by five blocks of sources and by the cones' sources
     - -0.578
     - +0.031
     - one path to ``fifo_wdata[5]`` (one seed)
   * - 447a57e
     - eight restarts and a second stage
     - +0.473
     - +0.029
     - electrical: slew 2.518 ns at ``spare_081``
   * - 697f681
     - slew above 1.5 ns in the cost
     - +0.471
     - +0.014
     - 0.32 pF on ``spare_044_flop/Q``
   * - e6ac135
     - the scan link in a new flop's wire
     - +0.312
     - +0.028
     -

The layout of e6ac135
---------------------

From ``build/zel13/eco/eco_summary.txt``, ``metal/assign.log``, ``metal/patch.clock.csv`` and
``doc/spare_cells.csv``:

.. code-block:: text

   restart 7: worst slack of the path model less slew excess -1.51 ns, cost 263481   (kept)
   path model: slew excess above 1.50 ns 0.64 ns
   spares used 187 in 41 groups: a21oi 36, flop 30, inv 32, mux2 22, nand2 30, nor2 37; buffered inputs 1
   clock leaves: longest 439 um
   router violations: 0
   antenna violations: 0
   clock pins moved: 30
   nets touched: 351, on Metal4-Metal5: 161
   cells added, removed, moved or resized: 0

- Spares by kind: the 187 cells hold 52 inverter functions (on inverters and on NAND2 and NOR2
  cells with both inputs joined), 22 NAND2, 36 NOR2, 25 AOI21, 22 MUX2 (14 of them delay the
  scan inputs of used spare flops for hold, the other 8 are muxes and fanout buffers of the new
  logic) and 30 flops (``metal/patch.csv``). By place: groups 9 to 92, all around the contour writer,
  between x = 552 and 1,609 um and y = 525 and 1,716 um; 25 groups give five or six cells.
- Clock pins: all 30 used spare flops hung behind clock gates; each now takes a free load of a
  free-running ``clk_pix`` leaf (eleven of the tree's leaves and three leaves of release 1.2's
  ECO), at most 439 um away.
- Nets: 351 nets touched by the stage and routed again, 161 of them kept to Metal4 and Metal5;
  the frozen check counts 725 nets whose wires differ from release 1.2's, the rest taken up by
  the router beside the new wires. No diode: antennas were cured by the router's bridges alone,
  and ``check_antennas`` found none.
- The path model of the assignment reads pessimistic: its worst slack for this layout was
  -0.87 ns (-1.51 ns with the 0.64 ns of slew excess taken off), while the flow's extracted
  timing gives the new logic +0.312 ns and sign-off +0.501 ns. It ranks layouts; it does not
  predict them.

Sign-off
--------

``signoff run signoff/zel_metal.toml --record`` on the layout of e6ac135, alone on the machine
apart from ``make checks-1.3``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 26 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  slack        39 of 39 items passed, 343 s
   PASS  frozen       4 of 4 items passed, 717 s
   PASS  power        4 of 4 items passed, 867 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          12 of 12 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1988 of 65375 compare points rest on 20000 random cycles
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... cell_area_um2=2.4463e+06 wire_length_um=8.7639e+06 power_mw=78.976 period_ns=8.928 setup_slack_ns=0.46099 hold_slack_ns=0.049674 ...
   SIGNOFF PASS zel_metal: 31 passed; not applicable: levels, faults, record

Its figures were written to ``runs/signoff.csv`` as ``zel_metal``. The frozen check: 0 cells
added, removed, resized or moved, base layers, pins, pin order and outline unchanged, 725 nets
rerouted. The gate-level runs cover the twelve bench runs, ``removed_count`` among them, on the
patched synthesis and on the routed netlist.

``make checks-1.3`` on the same build passed: routed-design check (40 timing lines, 0 router
and antenna violations), clock report, link loop, hand-off views (``PASS views: 0 failures``),
the project's proof of the routed netlist against the patched RTL (``EQUIVALENT``), scan shift
through the 16 chains with release 1.2's stitch record (``SCAN PASS: 16 chains, 2824 shifts
each``), the four-state reset check and the pass-through (``PASSTHROUGH PASS``). Two of the
project's checks needed a change for a metal-only ECO, each with a test that fails on the old
check: the views check counted a driver whose every load the ECO took (37 tie cells and three
base inverters, which now drive nothing) as an unannotated driver, and the scan trace stopped at
the spare muxes that delay a used spare flop's scan input.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 17)
     - release 1.3 (this run)
     - spent
   * - setup, slow, sign-off
     - +0.525 ns (FIFO1 BIST read)
     - +0.461 ns (the same path)
     - 64 ps
   * - the new logic's worst setup, sign-off
     -
     - +0.501 ns (``offer_record`` to ``fifo_wdata[5]``)
     -
   * - hold, fast, sign-off
     - +0.051 ns
     - +0.050 ns (the same path)
     - 1 ps
   * - link loop, slow / fast
     - +2.282 / +6.107 ns
     - +2.273 / +6.105 ns
     - 9 / 2 ps
   * - ``clk_pix`` insertion at the flops, slow (least, mean, greatest)
     - 2.051, 2.204, 2.438 ns
     - 2.056, 2.212, 2.449 ns
     -
   * - ``clk_pix`` insertion at the flops, fast
     - 0.873, 0.935, 1.007 ns
     - 0.876, 0.941, 1.016 ns
     -
   * - clock skew, clock slew (typical)
     - 0.45 ns, 90.4 ps
     - 0.46 ns, 109.7 ps (``spare_045_flop/CLK``, a moved clock pin)
     -
   * - port skew, slow, clk_pix / clk_fab
     - 0.152 / 0.274 ns
     - 0.156 / 0.278 ns
     -
   * - power, ``workload``, typical; clock network
     - 78.71 mW; 15.14 mW
     - 78.98 mW; 15.28 mW
     - 0.27 mW
   * - static IR drop, VDD / VSS
     - 0.114% / 0.098%
     - 0.114% / 0.098%
     -
   * - cell area, die
     - 2,446,270 um2; 5,342,172 um2
     - the same
     - none

The costing of run 20 gave the joins' slack in release 1.2 (``cap_valid`` D +5.04 ns,
``stage_event`` D +3.56 ns, ``fifo_wdata[6]`` D +6.63 ns, slow corner); the sign-off slack of the
new logic's worst path is +0.501 ns, at a word bit, where release 1.2's word is muxed with the
count after the select that ``offer_record`` gives.

Masks and models
----------------

``make gds-compare-1.3`` on this GDS:

.. code-block:: text

   changed Via1.drawing (19/0)  Via2.drawing (29/0)  Via3.drawing (49/0)  Via4.drawing (66/0)
   changed Metal1.drawing (8/0) Metal2.drawing (10/0) Metal3.drawing (30/0) Metal4.drawing (50/0) Metal5.drawing (67/0)
   PASS: only metal and via layers changed (9 layers)

``make compare-models-1.3`` (``scripts/compare_models.py``) compared the four hand-off Liberty
files of releases 1.2 and 1.3: the same 502 pins and 3,036 arcs (3,034 in shift), with 10
tables of the slow models whose breakpoints the writer set otherwise (``pass_out_data[44]``,
``[50]``, ``[60]``, ``[87]``, ``[122]``, ``[126]``, ``scan_out[2]``). The largest differences:
``rst_pix_n``'s setup to ``clk_pix`` in the shift models, +1.91 ns slow and +0.63 ns fast; the
``clk_pix`` minimum period, +0.208 ns slow; the output transition of ``rec_data[50]``, up to
+0.18 ns at the tables' largest loads, and of a few other ``rec_data`` and ``bist_rdata`` bits
by less; ``rec_data[49]``'s capacitance, +0.025 pF. 61 pins of the slow models move by more
than 10 ps. The integration notes give these to a chip team.

Builds and CI
-------------

``.ci/run`` on a clean clone of commit 049cc15, with an empty HOME and a bare PATH, passed in
29.2 minutes (1,749 s): the model and unit tests (381 passed, 1 skipped, 1 expected failure),
release 1.1's and release 1.3's parts, and release 1.2's build and own routed checks. Its build
of release 1.3 gave the routed DEF and netlist of ``runs/layout-1.3.sha256`` byte for byte (CI
writes no GDS).

The kit's extra and density rules
---------------------------------

``make drc-density-1.3`` ran the drc check with ``density = true`` on release 1.3's GDS, beside
``make drc-extra-1.3``. As on release 1.2 (run 19), the block has no fill and the rules fail
on the global minimum of every metal and on 800 x 800 um windows of Metal2 to Metal5; the
ECO's wires move the figures by hundredths of a percent, and no maximum is broken:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 1706 s
   Activ      Density % = 35.66%  [Min = 35.00%,  Max = 55.00%]     release 1.2: 35.66%
   GatPoly    Density % = 20.16%  [Min = 15.00%]                    20.16%
   Metal1     Density % = 32.33%  [Min = 35.00%,  Max = 60.00%]     32.33%
   Metal2     Density % = 17.67%  [Min = 35.00%,  Max = 60.00%]     17.67%; 27 windows under 25% (27)
   Metal3     Density % = 23.19%  [Min = 35.00%,  Max = 60.00%]     23.18%; 20 windows (20)
   Metal4     Density % = 21.43%  [Min = 35.00%,  Max = 60.00%]     21.30%; 19 windows (19)
   Metal5     Density % = 14.86%  [Min = 35.00%,  Max = 60.00%]     14.75%; 27 windows (28)
   TopMetal1  Density % =  8.44%  [Min = 25.00%,  Max = 70.00%]     8.44%
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]     0.00%

``make drc-extra-1.3`` ran the drc check alone with ``extra_rules = true`` on release 1.3's GDS
(beside the density run for its first half hour):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3569 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules with no marker (``drc_violations`` 0), as on release 1.2 (run 19).

What is open
------------

- The clean rebuild of releases 1.1, 1.2 and 1.3 from a clean checkout with an empty build
  folder and HOME, ``make signoff SIGNOFF_ARGS=--release``, was not run: it takes about two and
  a half hours with its three sign-off runs one after the other, which did not fit beside this
  run's layouts. Release 1.3's GDS was built once (``runs/layout-1.3.sha256``); CI's second
  build matched its DEF and netlist, not its GDS.
- The two hand-made faults of the count that survive the block bench, and the plan's read bound
  of 129 cycles, stand as run 20 gives them.
- The assignment's path model is pessimistic by about 1 ns and its slew and load terms are
  estimates from the half perimeter; the flow's limit report and the sign-off electrical check
  are what hold the layout to the limits.
