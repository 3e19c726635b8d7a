Run 24: release 2.0 closed at 125 MHz and signed off
=====================================================

From the base of run 23 we made the review's two fixes (F1 and F5), seeded the spare groups in
the main flow, fixed the pins to release 1.3's places, and signed off the layout of commit
03e5c98 with ``make signoff SIGNOFF_ARGS=--record`` (the release's own checks, then
``signoff run signoff/zel_125.toml --record``). Each layout below was built by ``make final``
from the commit named, four threads on cores 0 to 3; the timing is the flow's own, extracted,
at the slow corner with 5% OCV, and hold at the fast corner.

Changes and what each bought
----------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup WNS
     - hold WNS
     - FIFO0 / FIFO1 BIST read
     - area with macros, routed
   * - b068ac7 (run 23)
     - base: release 1.3's function at 8.000 ns
     - +0.108 ns
     - +0.052 ns
     - +0.349 / +0.162 ns
     - 3,956,910 um2, 75%
   * - 1401e9b
     - F1: FIFO BIST read registers at their pins; F5: ``pair_enable`` for each macro row
     - +0.117 ns
     - +0.062 ns
     - +0.972 / +0.691 ns
     - 3,972,090 um2, 75%
   * - a4296cb
     - 155 spare groups seeded at placement, flops on free-running leaves
     - +0.263 ns
     - +0.048 ns
     - not kept
     - 3,983,255 um2, 76%
   * - 03e5c98
     - every signal pin at release 1.3's place
     - +0.181 ns
     - +0.032 ns
     - +0.982 / +0.994 ns
     - 3,979,476 um2, 76%

F1 moved the two BIST reads out of the way: FIFO1's BIST read, the worst path of releases 1.0 to
1.3 and the plan's worry at 8.000 ns, now has about 1 ns. F5 cost nothing measurable. The macro
enables never came near failing: the worst, the BIST's ``request`` into FIFO0's ``A_BIST_MEN``,
had +1.317 ns on 1401e9b's layout, and the line store's functional enables had more. The
BIST's address and data into LS0 came down to +0.411 ns on that layout (``macro_input`` class),
with their registers near the north pins and LS0 in the south row.

The spare groups and the fixed pins move the result by about 0.1 ns either way, which is the
spread of the placer from one netlist to the next. Fixing the pins was needed because the pin
placer, which places by the netlist, had moved release 2.0's north-edge pins by up to 140 um
(``make check-pins`` failed on a4296cb's layout).

No RTL change beyond F5 was needed, no new pipeline stage, and no latency changed. The ECO stage
on the routed database (``flow/eco.tcl``), timed on the extraction that sign-off uses, found no
failing endpoint on 03e5c98's layout (setup +0.181 ns, hold +0.034 ns at the fast corner before
its repair) and mended the design limits of two nets with three buffers.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit 03e5c98, alone on the machine, took 43 minutes
and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  slack        39 of 39 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  lvs          12 of 12 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  rtl          7 of 7 items passed, 1310 s
           note: not a full proof: 1968 of 65381 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pixel_rate_mpps=250 bench_record_overflows=0 synth_cells=1.097e+05
            die_area_um2=5.3422e+06 cell_area_um2=2.4577e+06 power_mw=87.756 period_ns=8
            setup_slack_ns=0.21346 hold_slack_ns=0.057004
   SIGNOFF PASS zel_125: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is a line-store read at the slow corner (LS6 ``A_DOUT[0]`` into its read
register, +0.213 ns), and the worst hold the BIST's address into LS6 at the fast corner
(``u_bist.request_addr[5]`` to ``A_BIST_ADDR[5]``, +0.057 ns). The goals held the die to
release 1.1's (5,342,173 um2) and the cells to 2,502,000 um2 (2,457,740). The bench's 250
Mpixel/s comes from its own stimulus; the rate rests on the setup slack above at 8.000 ns.

The project's own checks in the same make call all passed: the routed-design check, the clock
figures, the link loop, the pin tables against the committed ones, the spare clocks, the
hand-off views and their check (0 failures), the proof of the routed netlist against the RTL,
scan shift through all 16 chains, the four-state reset and the pass-through at two cycles.

Clock tree and leads as built
-----------------------------

One lead of 0.6 ns is asked for every macro's clock pins. The 1024x32 reads need it (run 23:
-0.20 ns without it) and the other macros take it for their write-data hold of up to 0.84 ns.
The tree built it as follows, at the slow corner (the macro's clock pin against the mean clock
of its 32 read registers, from ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - macro group
     - lead as built (ns)
     - read slack, flow (ns)
   * - LS0 to LS3 (south row)
     - 0.625 to 0.694
     - +0.244 to +0.345
   * - LS4 to LS6 (north row)
     - 0.566 to 0.599
     - +0.181 to +0.200
   * - GRID
     - 0.575
     - +0.190
   * - LINK0, LINK1
     - 0.612 to 0.618
     - +1.337, +1.371
   * - FIFO0, FIFO1 port A
     - 0.702, 0.740
     - +0.982, +0.994
   * - FIFO0, FIFO1 port B (``clk_fab``)
     - 0.577 to 0.652
     - +4.471, +4.493

The pass-through lead stays 0.1 ns (F4); the pass-through's port registers sit at most 0.177 ns
from the ``clk_pix`` mean, and the record port's at most 0.365 ns from the ``clk_fab`` mean,
against the port-skew limit of 0.5 ns.

Timing models against release 1.3
---------------------------------

``make compare-models RELEASE13_VIEWS=...`` compared release 2.0's hand-off Liberty with release
1.3's, whose views came from a build of release 1.3 whose routed DEF, netlist and GDS equal
``runs/layout-1.3.sha256`` (so the target did not build the worktree of 683b3e1 here):

.. code-block:: text

   zel_func_slow.lib: 3036 arcs on 502 pins; largest arc difference 1.41453 ns (pass_in_data[12]
     from clk_pix setup_rising rise_constraint); largest pin capacitance difference 0.552900 pF
     (rec_data[39]); 1431 tables with other breakpoints
   PASS: the same pins and arcs; the differences are above

The per-port spreads (``models_by_port.csv``) that the integration notes quote: the ``clk_pix``
tree paths are 0.30 to 0.37 ns shorter and ``clk_fab``'s 0.26 to 0.27 ns longer, the pixel and pass-through
inputs need up to 0.74 and 1.23 ns more setup and much less hold, and ``rec_data`` leaves up to
0.8 ns later while ``rec_ready`` needs 1.0 ns less setup.

Releases 1.3 and 2.0
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 21)
     - release 2.0 (this run)
   * - ``clk_pix``
     - 8.928 ns (112 MHz)
     - 8.000 ns (125 MHz)
   * - setup, slow corner, 5% OCV
     - +0.461 ns (FIFO1 BIST read)
     - +0.213 ns (LS6 read)
   * - hold, fast corner
     - +0.050 ns (FIFO0 read data)
     - +0.057 ns (BIST address into LS6)
   * - link loop, slow and fast
     - +2.273, +6.105 ns
     - +1.723, +5.351 ns, 23 cells deep, no exception
   * - ``clk_pix`` insertion at the flops, slow (least, mean, greatest)
     - 2.056, 2.212, 2.449 ns
     - 1.743, 1.909, 2.099 ns
   * - ``clk_pix`` insertion at the flops, fast
     - 0.876, 0.941, 1.016 ns
     - 0.754, 0.812, 0.971 ns
   * - ``clk_fab`` insertion at the flops, slow
     - 1.577, 1.856, 2.039 ns
     - 1.748, 2.114, 2.309 ns
   * - port skew, slow, ``clk_pix`` and ``clk_fab``
     - 0.156, 0.278 ns
     - 0.177, 0.365 ns
   * - clock slew, typical corner
     - 110 ps
     - 99 ps
   * - standard-cell area (goal)
     - 2,446,270 um2 (2,451,000)
     - 2,457,740 um2 (2,502,000)
   * - synthesized cells with scan flops, utilization at the floorplan
     - release 1.1's 2,188,226 um2, 62.9%
     - 2,200,042 um2, 63.24%
   * - routed utilization
     - 75.3%
     - 76%
   * - power, ``workload``, typical corner
     - 78.98 mW, clock network 15.28 mW (19%)
     - 87.76 mW, clock tree and gates 16.11 mW (18%)
   * - static IR drop, VDD and VSS
     - 0.114%, 0.098%
     - 0.154%, 0.108%
   * - scan chains
     - 16, longest 1,408
     - 16, longest 1,384
   * - spare groups
     - 153, 8 flops on free-running leaves
     - 155, all 155 flops on free-running leaves
   * - mutants, coverage
     - 28 of 30, 17 of 20; 98.8% lines, 97.1% branches
     - 28 of 30, 17 of 20; 98.8% lines, 97.1% branches

The power rises by 8.8 mW, about what the clock's 11.6% alone predicts (88 mW in the plan). The
clock network's share falls because the tree is shallower: 1.9 ns of mean insertion where
release 1.3 had 2.2 ns. The five mutant survivors are those of release 1.3 at the lines where
the RTL now stands.

What was not run here
---------------------

- The kit's extra DRC rules and its density rules on release 2.0's GDS, and the clean rebuild
  with the release bars; run 25 gives them.
- The sign-off command compared no record, since this run wrote release 2.0's first row.
- No noise analysis. The place-and-route tool's resizer warns at the clock tree, routing and ECO
  stages that switching neighbours could move one net ahead of reset pins by 0.63 of the supply
  (0.67 at the tree stage): ``net16171``, the ``clk_fab`` reset synchronizer's output
  (``u_rst_fab.stage2``, the last flop of scan chain 15) after its hold buffers. Its driver,
  ``port_buffer19294``, sits beside the flop, and the net runs 508 um to the ``scan_out[15]`` pin
  on the north edge while it also feeds the slew buffer in front of the test-mode reset
  multiplexer, whose functional input it is. The builds of releases 1.1 to 1.3 carry the same
  warning at 0.64 to 0.68 of the supply. A buffer at the pin that drives the port alone would
  take the long route off the reset net; the net was neither cleared by an analysis nor fixed
  here, since the fix means a new layout and a new sign-off.
