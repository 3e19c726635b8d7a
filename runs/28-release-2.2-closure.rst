Run 28: release 2.2, each frame's own step-height floor, signed off
===================================================================

Release 2.1 presents a frame's start only with the frame's first run, so the start reaches the
contour writer 40 ``clk_pix`` cycles after the port word of pair 3 of the frame's row 6. The
writer loaded its floor then from the front's shadow ``step_min``, which the next frame-start
word reloads. A register packet that cuts row 6 right after pair 3 lets that word come three
cycles after the pair, and the cut frame's candidates were then judged with the next frame's
floor.

Fault
-----

The case: ``clk_pix`` at 8.000 ns, ``clk_fab`` at 13.333 ns, ``rec_ready`` high; a grid packet of
825 zero nodes, a register packet (threshold 100, the region at its reset values, ``step_min``
0); frame A of rows 0 to 5 with 192 idle cycles after each, where every pixel is 1,500 except
2,500 in columns 4 to 15, 28 to 39 and so on up to column 199 and 2,000 from column 200 on, then
row 6's row-start word and pairs 1 to 3; a register packet (address 5, count 1, ``step_min``
1,000) in the next two cycles; frame B's start word and eight rows like A's. The model gives A
its one candidate (record ``0x003800180000faff``, the row marker of centre row 3, a short
frame-end marker with one record) and B its frame-end marker alone.

On the RTL of commit cd39016 (release 2.1), in the top-level bench, A had no record and no row
marker, and its frame-end marker counted no record. The same stream run pair by pair, with B's
start word 3 to 40 cycles after the port word of pair 3:

.. list-table::
   :header-rows: 1

   * - floor of A, then of B
     - two lanes
     - one lane
   * - 0, then 1,000
     - fails at spacings 3 to 34, passes from 35 on
     - the same
   * - 1,000, then 0
     - fails (A's candidate written); the bench stops listing errors after the first frames
     - the same

From 35 cycles on, the shadow register is reloaded after the frame start has reached the writer.

Cause and fix
-------------

The writer's copy of ``step_min`` was loaded from the front's shadow register when
``tag.frame_start`` reached the writer. Before release 2.1 that tag left the front in the cycle
after the frame-start word, so the shadow still held the frame's value; since release 2.1 it
leaves with the frame's first run, after the next frame's start word may have arrived.

The fix (commit 28c32cf): the gradient copies ``step_min`` into its frame copy with the threshold
and the region, when the frame start leaves the slot sequencer, three edges after the port
register samples pair 3 of row 6. The shadow can hold a new value four edges after the pair at
the earliest, since the packet that cuts the row takes two words and the frame-start word comes
after it. The front passes the copy out as ``frame_step_min``; the contour writer keeps its own
copy, loaded from it when the frame start arrives 32 cycles later, which holds until the next
frame start arrives after the frame's last slot. Ten flops more; no port, latency or format
change. The synthesized netlist has 110,130 cells, 20,991 of them registers.

An assertion at the top (commit ef20709) checks the writer's load: when a frame start reaches the
writer, ``frame_step_min`` must equal its value when the frame start left the front,
``LAT_LANE + LAT_CORRECTION`` cycles earlier. Seen to fire with release 2.0's slot sequencer
(commit cb10021's ``zel_window``, which presents frame starts at their words) on one-word frames
cut by packets that write ``step_min`` 0 and 300 in turn: two messages. With this RTL and the
same stream the bench passes and the assertion is silent. A first form of the check, in the tag
delay (no frame start enters while another is inside), failed the tag delay's unit test, whose
random tag streams hold frame starts four cycles apart; the tag delay handles those, so the check
moved to the top and compares values.

Values taken per frame downstream of the front
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - value
     - where it is taken
     - finding
   * - ``step_min``
     - contour writer, at ``tag.frame_start``
     - the fault; now the gradient's frame copy
   * - ``threshold``, ``x0``, ``x1``, ``y0``, ``y1``
     - gradient, when the frame start leaves the slot sequencer
     - taken in time at the shortest spacing (one edge to spare); the bench runs below pass on
       release 2.1's RTL and on this one
   * - removed count, row and frame counts, drops, lost-marker, short
     - contour writer and record writer, from the tags
     - travel with the tags, no register of the front is read
   * - grid nodes
     - correction, from GRID
     - written at once by a grid packet, not per frame (interface notes, Configuration packets);
       unchanged

``step_min`` is the only register value that leaves the front.

Tests
-----

``tests/test_frame_copies_rtl.py`` runs the top-level bench at design.json's 8.000 ns with two
lanes and with one, against the model. Each case holds 76 frame pairs like the one above, with
B's start word 3 to 40 cycles after the pair, in both directions; one case for ``step_min`` (0
and 1,000), one for ``threshold`` (100 and 65,535) and one for ``x0`` (0 and 1,000). A model test
checks the words of the issue's pair in each direction.

.. list-table::
   :header-rows: 1

   * - test
     - release 2.1 (cd39016)
     - release 2.2
   * - ``step_min``, two lanes and one lane
     - fails
     - passes
   * - ``threshold``, two lanes and one lane
     - passes
     - passes
   * - ``x0``, two lanes and one lane
     - passes
     - passes
   * - model words of the pair, both directions, all three registers
     - passes
     - passes

The same eight tests pass on release 2.0's RTL (commit cb10021, run in a scratch copy with the
one-lane file added), whose slot sequencer presents a frame's start in the first free cycle after
its frame-start word, so that the writer took the floor long before the next frame-start word
could come. Release
1.3 has that sequencer too; its RTL was not run.

The front's unit bench now logs the shadow inside the input unit, since the front's port carries
the frame copy. The 129-cycle test stays a strict expected failure.

Layouts
-------

Each layout was built by ``make final``, four threads on cores 0 to 3; the timing is the flow's
own at the slow corner with 5% OCV, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tree
     - global route
     - routed
     - hold, routed
     - area with macros
   * - 28c32cf
     - the floor fix
     - +0.183 ns
     - +0.074 ns
     - +0.170 ns
     - +0.052 ns
     - 3,983,724 um2, 76%
   * - 446d91d
     - the tree cells above moved corridor leaves at drive 8
     - +0.183 ns
     - +0.174 ns
     - +0.174 ns
     - +0.046 ns
     - 3,993,913 um2, 76%

Placement read -0.200 ns on both, as in run 26. The first layout routed clean, but the project's
clock report failed it: a pass-through register's clock came 0.876 ns after the ``clk_pix`` mean
at the slow corner (``u_pass.stage2[101]`` at 3.010 ns against 2.133 ns), over the 0.5 ns
port-skew limit. The clock path showed ``clkbuf_10_18__f_clk_pix``, a buffer of drive 1, driving
0.178 pF with 1.12 ns of slew into a corridor leaf 434 um away. The tree stage moves each
pass-through leaf buffer down to its registers after the builder is done, so that the long wire
is the leaf's input; the builder had sized the cell in front of it for the short wire it saw. In
release 2.1's layout those cells were buffers of drive 8 and 16 with seven leaves each; in this
one the builder grouped the 39 corridor leaves in ones and twos, under 20 cells of drive 1 and 2.
The tree stage now gives each cell that drives a moved leaf at least drive 8 (446d91d, 20 cells
here). The second layout's ``clk_pix`` arrivals at the flops span 2.019 to 2.277 ns at the slow
corner (0.258 ns, against 0.472 ns in release 2.1), and the port skew is 0.121 ns for ``clk_pix``
and 0.122 ns for ``clk_fab``.

Sign-off
--------

The project's own checks on the second layout all passed (``make signoff SIGNOFF_ARGS=--record``,
which runs ``make checks`` first): the routed-design check with no load on an output pin net,
clock figures, link loop (+1.840 ns slow, +5.412 ns fast, 25 cells deep, no exception on it), pin
tables equal to the committed ones, spare clocks, views (229 PASS lines, 0 failures), scan shift
through all 16 chains (longest 1,385), the four-state reset, the pass-through at two cycles, and
the equivalence proof of the routed netlist against the RTL (eight threads, EQUIVALENT in about
6 minutes). ``signoff run signoff/zel_125.toml --record`` then ran and ended after 28 minutes; the
whole make took 43 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 310 s
   PASS  slack        39 of 39 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  power        4 of 4 items passed, 783 s
   PASS  routing      6 of 6 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  lvs          12 of 12 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  rtl          7 of 7 items passed, 1404 s
           note: not a full proof: 1962 of 65411 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zel_125: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is a line-store read at the slow corner (LS0 ``A_DOUT[13]`` into its read
register, +0.187 ns; LS0's clock pin leads its read registers by 0.515 ns, the least of the
macros). The worst hold is at the fast corner, from the input ``pass_in_data[16]`` into its first
register against the input's budget (+0.079 ns); at the slow and typical corners it is a grid
node's data register into GRID's data pin (+0.219 and +0.134 ns). The goals held the die to
release 1.1's and the cells to 2,502,000 um2 (2,472,174).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 26)
     - release 2.2 (this run)
   * - setup, slow corner, 5% OCV
     - +0.268 ns (LS2 read)
     - +0.187 ns (LS0 read)
   * - hold, fast corner
     - +0.076 ns (grid node data into GRID)
     - +0.079 ns (``pass_in_data[16]`` into its register)
   * - link loop, slow and fast
     - +1.834, +5.368 ns
     - +1.840, +5.412 ns, 25 cells deep, no exception
   * - ``clk_pix`` insertion at the flops, slow (least, mean, greatest)
     - 1.929, 2.097, 2.401 ns
     - 2.019, 2.116, 2.277 ns
   * - ``clk_fab`` insertion at the flops, slow
     - 1.456, 1.800, 2.049 ns
     - 1.833, 1.955, 2.054 ns
   * - port skew, slow, ``clk_pix`` and ``clk_fab``
     - 0.288, 0.346 ns
     - 0.126, 0.117 ns
   * - SRAM clock lead as built, slow
     - 0.63 to 0.86 ns
     - 0.52 to 0.78 ns
   * - clock slew, typical corner
     - 69 ps
     - 73 ps
   * - placed cells, standard-cell area
     - 134,869, 2,471,982 um2
     - 135,008, 2,472,174 um2
   * - synthesized cells with scan flops
     - 2,202,235 um2
     - 2,205,723 um2
   * - power, ``workload``, typical corner
     - 89.39 mW, clock trees and gates 16.96 mW
     - 90.49 mW, clock trees and gates 18.55 mW
   * - static IR drop, VDD and VSS
     - 0.142%, 0.116%
     - 0.152%, 0.109%
   * - pass-through outputs, setup slack, slow corner
     - +1.175 ns (views check)
     - +0.958 ns (sign-off, ``pass_out_data[115]``)
   * - mutants, coverage
     - 28 of 30, 17 of 20; 98.8% lines, 97.1% branches
     - the same, with the same five survivors

The clock network's power rises by 1.6 mW, with the 20 stronger tree cells and a new tree. The
SRAM clock leads come out lower, and LS0's read holds the least setup slack.

The whole test suite (``python3 -m pytest tests``) on the RTL of 28c32cf gave 388 passed, 1
expected failure and 2 failures, the two tag-delay unit runs that the first form of the check
failed (above). After the check moved to the top, the tests of the tag delay, frame copies, frame
markers, step floor and removed count passed (80 passed, 1 expected failure); the whole suite runs
again in CI.

Timing models against release 2.1
---------------------------------

``make compare-models-2.1 RELEASE21_VIEWS=...`` compared the hand-off Liberty files with release
2.1's, taken from the views of run 26's layout (the digests of that layout equal those of the
clean rebuild of fb6449e in run 27):

.. code-block:: text

   zel_func_slow.lib: 3036 arcs on 502 pins; largest arc difference 1.21762 ns (pass_in_data[66]
     from clk_pix setup_rising fall_constraint); largest pin capacitance difference 0.310900 pF
     (rec_data[36]); 1260 tables with other breakpoints
   PASS: the same pins and arcs; the differences are above

At the slow corner, at each table's smallest slew and load, ``pass_in_*`` need 1.07 to 1.50 ns
of hold (0.22 to 1.01 ns in release 2.1) and give 0.94 to 1.36 ns more setup room, and
``pass_out_valid`` leaves 3.93 to 4.22 ns after ``clk_pix`` (4.34 to 4.71 ns). The integration
notes give the rest.

What was not run here
---------------------

- The kit's extra DRC rules and its density rules on release 2.2's GDS; run 29 gives them.
- A clean rebuild with the release bars; run 29 gives it.
- No noise analysis; the place-and-route tool's coupling estimate flags no net in this layout.
- The one-lane build is simulated in the block tests only, as before; it has no layout.
