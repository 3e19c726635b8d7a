Run 26: release 2.1, frame markers that cannot overrun the contour writer, signed off
=====================================================================================

Release 2.0's contour writer keeps frame starts, row ends and frame ends in an event queue of
four, and nothing stopped a fifth. The front presented a frame's start in the first free cycle
after its frame-start word, so frames without slots pushed a start and an end every few cycles,
while a row end could wait about 128 cycles at the head behind a row capped at its end. Two
inputs showed it on the RTL of release 2.0 (commit 3c573c0), in the top-level bench at 8.000 ns:

- a frame restarted twice right behind a row capped at its end (frame start in the cycle after
  the last pair, cut by a gap after 10 pairs, next frame 10 cycles on): in the two-lane build the
  queue's overflow assertion fired and the capped row's marker, the frame's end and the
  restarted frame's end never came;
- 16 frame-start words on consecutive cycles: the assertion fired from the seventh on, in both
  builds, and half of the frame-end markers were lost.

Cause and fix
-------------

The fix is at the source of the markers (commit 4ed0700, ``zel_window``). The tag sequencer holds
a frame's start until the parser's run start of the frame's first run, which reaches it
undelayed five cycles ahead of the run's first slot, and presents it then. A frame that ends
before it presents a slot is dropped whole, as frames whose start was still waiting at their end
were dropped before. Frames with slots begin more than 6,147 cycles apart at the port, so the
queue never holds more than a row end and the frame end behind it. Two assertions were added to
the sequencer (a waiting start is presented when its run start arrives; no slot comes ahead of
its start), and the queue's own assertion stays. The queue stays four entries deep.

Every stage that frame markers pass was looked at for the same cause, a stage that takes them
slower than they can arrive:

.. list-table::
   :header-rows: 1

   * - stage
     - what it takes, and at what rate
   * - input unit, event delay
     - one event a cycle, registered
   * - tag sequencer
     - one pending start and one pending end; an end waits at most for the run in progress
       (1,022 cycles), and with the fix a second presented frame cannot end in that time
   * - gradient, tag delay to the correction and the contour writer
     - one marker a cycle, a plain delay line
   * - contour writer, capture and queue write stage
     - one event a cycle into the event queue
   * - contour writer, pick stage
     - at most one event every two cycles, and a row end only after its row's records: the
       stage that overflowed, now fed at most two events in 1,022 cycles
   * - record FIFO
     - markers are words like records, under the FIFO space rules

No other stage takes markers slower than they come. The specification (Front, Window and slot
tags; Contour writer, Timing and structure) and the interface notes (Malformed input; Resets)
give the rule and the bound.

Tests
-----

``tests/test_frame_markers_rtl.py`` runs the top-level bench at design.json's 8.000 ns with two
lanes and with one (a defparam beside the bench), against the model, and fails on any bench
error or on the overflow message:

.. list-table::
   :header-rows: 1

   * - test
     - previous RTL (3c573c0)
     - release 2.1
   * - four frames each restarted twice behind a row capped at its end, then four dense frames
     - fails in both builds (overflow in the two-lane build; the dropped frames' frame-end
       markers in both)
     - passes in both
   * - runs of 16 one-word frames at spacings of 1 to 4 cycles, each followed by a frame with
       slots
     - fails in both builds, overflow in both
     - passes in both
   * - twelve frames of random malformed input, three seeds, both builds
     - fails (the dropped frames' markers)
     - passes
   * - the frame start at the writer's offer stage 40 cycles after pair 3 of row 6
     - fails
     - passes (seen to fail against 39)

A first draft of the random test gave some rows no horizontal blanking and failed on a link
word, since the link lists need the specification's minimum row gap; the test keeps gaps of 192
cycles or more. The twelve bench runs of sign-off give release 2.0's words, and all committed
cases are unchanged. The model (``zel.front.front_trace``, ``zel.stream``) follows the new rule,
and the model tests of the slot sequence and the step-floor boundary tests now expect no markers
for the frames without slots.

Layouts
-------

Each layout was built by ``make final`` from the commit named, four threads on cores 0 to 3; the
timing is the flow's own at the slow corner with 5% OCV, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - tree
     - global route
     - routed
     - hold, routed
     - area with macros
   * - 4ed0700
     - the frame-marker fix
     - +0.239 ns
     - +0.046 ns
     - +0.211 ns
     - +0.042 ns
     - 3,995,133 um2, 76%
   * - d30093f
     - every output's buffer drives its pin alone
     - +0.240 ns
     - +0.089 ns
     - +0.230 ns
     - +0.063 ns
     - 3,993,721 um2, 76%

Placement read -0.200 ns on both (the 1024 x 32 reads before the tree's lead, as in run 23).

The first layout failed the project's views check: the abstract gave ``scan_out[12]`` a gate
area of 0.6331 um2, where the cells on its net in the routed DEF give 0.4069 (a clock-gate
enable, 0.1807, and a scan flop's data input, 0.2262; the abstract's figure is what the two give
with the data input counted twice).
That net carried internal loads because the clock-tree stage inserts each port buffer with the
whole net behind it, so every input inside the block that read an output followed the output's
buffer onto the wire to the pin. The first layout had 143 such loads (115 scan inputs, 3 flop
data inputs, a clock-gate enable and 24 gate inputs); release 2.0's layout has 141 (112, 5, 0
and 24). One of them is the test-mode reset multiplexer on ``scan_out[15]``'s net, which the
place-and-route tool's coupling estimate had flagged at 0.63 of the supply in the builds of
releases 1.1 to 2.0.

The clock-tree stage now moves every input load of an output pin net onto the net that feeds the
output's buffer (d30093f); the final stage counts those loads and the routed-design check fails
on any (on the first layout's database it counts 143). The second layout has none, its views
check passes, and no stage of it flags a net ahead of reset pins.

Equivalence proof
-----------------

The project's proof of the second layout's routed netlist against the RTL (``make equiv-layout``,
four threads, 3,600 s) ended undecided: the search stood still for half an hour and then left 19
bits of lane 1's step product in the edge solver undecided, and 363 registers without a partner,
among them the solvers' products. The same proof of the first layout's netlist, whose cells differ by the
repairs that followed the moved loads, was equivalent in 10 minutes. With eight threads the
second layout's netlist was proved equivalent in 7 minutes:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 19 compare points are not decided:
     _7827_[15]@1, ...                                      (four threads, 3,600 s)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), ...       (eight threads, 7 minutes)

The search splits its work by thread, so its course depends on the thread count. The proof now
runs with eight threads on cores 4 to 11 (``EQ_THREADS``, ``EQ_CPUS`` in ``tools/tools.mk``), in
``make checks`` and in CI. The budget stays 3,600 s, and only a proof counts.

Sign-off
--------

The project's own checks on the second layout all passed (the routed-design check with no load on
an output pin net, clock figures, link loop, pin tables, spare clocks, views, scan shift through
all 16 chains, the four-state reset and the pass-through at two cycles; the equivalence proof as
above). ``signoff run signoff/zel_125.toml --record`` then ran, beside the eight-thread proof for
its first 7 minutes and alone after that, and ended after 28 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  slack        39 of 39 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 527 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  power        4 of 4 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1550 s
   PASS  lvs          12 of 12 items passed, 1638 s
   PASS  rtl          7 of 7 items passed, 1676 s
           note: not a full proof: 1961 of 65381 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_pixel_rate_mpps=250 bench_record_overflows=0 synth_cells=1.0997e+05
            die_area_um2=5.3422e+06 cell_area_um2=2.472e+06 power_mw=89.393 period_ns=8
            setup_slack_ns=0.2682
   SIGNOFF PASS zel_125: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is a line-store read at the slow corner (LS2 ``A_DOUT[2]`` into its read
register, +0.268 ns), and the worst hold a grid node's data register into GRID's data pin at the
fast corner (``u_front.u_input.grid_data[12]`` to ``A_DIN[12]``, +0.076 ns). The goals held the
die to release 1.1's and the cells to 2,502,000 um2 (2,471,982).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 24)
     - release 2.1 (this run)
   * - setup, slow corner, 5% OCV
     - +0.213 ns (LS6 read)
     - +0.268 ns (LS2 read)
   * - hold, fast corner
     - +0.057 ns (BIST address into LS6)
     - +0.076 ns (grid node data into GRID)
   * - link loop, slow and fast
     - +1.723, +5.351 ns
     - +1.834, +5.368 ns, 24 cells deep, no exception
   * - ``clk_pix`` insertion at the flops, slow (least, mean, greatest)
     - 1.743, 1.909, 2.099 ns
     - 1.929, 2.097, 2.401 ns
   * - ``clk_fab`` insertion at the flops, slow
     - 1.748, 2.114, 2.309 ns
     - 1.456, 1.800, 2.049 ns
   * - port skew, slow, ``clk_pix`` and ``clk_fab``
     - 0.177, 0.365 ns
     - 0.288, 0.346 ns
   * - SRAM clock lead as built, slow
     - 0.57 to 0.74 ns
     - 0.63 to 0.86 ns
   * - clock slew, typical corner
     - 99 ps
     - 69 ps
   * - placed cells, standard-cell area
     - 133,987, 2,457,740 um2
     - 134,869, 2,471,982 um2
   * - synthesized cells with scan flops
     - 2,200,042 um2
     - 2,202,235 um2
   * - power, ``workload``, typical corner
     - 87.76 mW, clock trees and gates 16.11 mW
     - 89.39 mW, clock trees and gates 16.96 mW
   * - static IR drop, VDD and VSS
     - 0.154%, 0.108%
     - 0.142%, 0.116%
   * - internal loads on output pin nets
     - 141
     - 0
   * - mutants, coverage
     - 28 of 30, 17 of 20; 98.8% lines, 97.1% branches
     - the same, with the same five survivors

The clock trees differ because the layout is new; the spread of the ``clk_pix`` arrivals at the
flops rose from 0.36 to 0.47 ns, within the 0.5 ns port-skew limit at the port registers. The
power rises by 1.6 mW, 0.9 mW of it in the clock network.

Timing models against release 2.0
---------------------------------

``make compare-models-2.0`` built release 2.0 from commit cb10021 in a worktree (14 minutes at
four threads) and compared the hand-off Liberty files:

.. code-block:: text

   zel_func_slow.lib: 3036 arcs on 502 pins; largest arc difference 1.42600 ns (pass_out_valid
     from clk_pix rising_edge cell_rise); largest pin capacitance difference 0.468400 pF
     (rec_data[41]); 1439 tables with other breakpoints
   PASS: the same pins and arcs; the differences are above

``pass_out_valid`` is driven by a buffer that an early timing repair put at x = 869 um, 1 mm from
its pin on the east edge (at x = 1,404 um in release 2.0), so it leaves 1.2 to 1.4 ns later. The
pass-through outputs keep +1.175 ns of setup at the slow corner in the views check's flat timing
(+1.608 ns in release 2.0's sign-off). It is left as it is; the integration notes list it.

What was not run here
---------------------

- The kit's extra DRC rules and its density rules on release 2.1's GDS.
- A clean rebuild with the release bars; run 27 gives it.
- No noise analysis; the place-and-route tool's coupling estimate flags no net in this layout.
- The one-lane build is simulated in the block tests only, as before; it has no layout.
