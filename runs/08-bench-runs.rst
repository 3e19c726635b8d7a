Bench runs for the link lists and the minimum resets
====================================================

The second mutant draw of :doc:`04-mutants` left one survivor that a test
can answer: an address bit of LINK0's BIST port inverted at every access.
The ``bist`` run writes and reads every macro through the same port, so a
one-to-one swap of addresses looks like a working memory to it. We added a
run that reads through BIST the link words that the contour writer wrote.
We also traced each of the requirements' exit criteria to the run that
asserts it. The resets were tested at their minimum length only from a
common start, and the first word after a pixel reset was never placed on
the edge that the specification names, so we extended the reset pulses
and added a second run. The design was not changed.

Both new runs pass in the simulator, in the sign-off command's bench check
(Verilator) and in its gate-level bench on both netlists. The bench now has
eleven runs, which take 15.8 s of RTL simulation in the bench check.

Link lists through BIST
-----------------------

The ``link_bist`` run does the following:

#. With both pins held, BIST writes a random fill into all 256 words of
   LINK0 and LINK1.
#. The pins are released and a 14-row frame of smooth random texture runs
   with the fabric always ready. The texture is 1,400 columns wide in rows
   0 to 6, 700 in rows 7 and 8 and 240 from row 9 on, so centre rows 3 to
   10 write link lists of 199, 207, 194, 189, 186, 174, 118 and 54 words.
   The frame gives 1,767 records. Rows 3 to 8 reach the cap of 255
   numbered candidates.
#. Once the frame-end marker has been checked, both pins fall again and
   BIST reads all 512 words back. Every word is compared with a table that
   the model computes for the same stream on top of the fill.

LINK0 then holds the 118 words of row 9, the rest of the words of rows 7, 5
and 3 above them, and the fill from address 199 up. LINK1 holds rows 10, 8,
6 and 4 in the same way, and the fill from address 207 up. The case
generator asserts that for every address bit of either macro two written
words differ at addresses that differ only in that bit, so an inverted bit
always changes a compared word. The ``bist`` run's check of ``bist_rdata``
between reads also applies here. Both BIST sequences keep the minimum
spacing of the BIST port section: ``bist_enable`` four cycles after the pins
fell, requests from the next cycle, ``bist_enable`` low in the cycle after
the last request and the pins released six cycles later. ``test_mode`` stays
at 0 throughout.

The contour writer's chapter says that the two lists swap at the end of
each row. The model takes this as every presented centre row, with or
without candidates, with LINK0 first after a reset, as the RTL does. The
run fails if either rule differs.

Each check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - one bit flipped in the expected word of LINK1 address 200
     - ``BIST read data 71c0074d, expected 71c0034d at LINK1 address 200``, 2 errors
   * - the wrapper with BIST address bit 0 inverted (local copy, both link macros)
     - ``BIST read data 01a62000, expected 00a2a446 at LINK0 address 0``, 816 errors;
       the ``bist`` run passes
   * - the same with bit 7 inverted
     - 1,025 errors from LINK0 address 0 on; the ``bist`` run passes

In the second mutant draw the survivor is now caught:

.. code-block:: text

   27,all,caught,test=link_bist,rtl/zel_sram_1p256.sv:14: u_bist.request_addr[0] inverted at pin A_BIST_ADDR of u_contour.u_link0.u_macro

Resets at the minimum pin low time
----------------------------------

The record port's Resets section gives the minimum pin low times, and the
same lengths are the block's:

.. list-table::
   :header-rows: 1

   * - case
     - minimum pin low time
   * - ``rst_pix_n`` alone
     - one ``clk_pix`` cycle, 8.928 ns
   * - ``rst_fab_n`` alone
     - one ``clk_fab`` cycle, 13.333 ns
   * - both together
     - one cycle of each clock, in any overlap
   * - power-up
     - both pins low together, one cycle of each clock

Each domain's synchronizer is two flops deep. The pixel domain leaves reset
on the second rising ``clk_pix`` edge after ``rst_pix_n`` rises, and the
first word that the port takes is the one sampled on the third edge.

Before this run the ``resets`` run pulsed each pin alone at one cycle plus
2 ps in eight phases of ``clk_fab``, and both pins from the same instant in
four. Its held ``rst_pix_n`` pulse lasted two ``clk_pix`` cycles, and the
power-up held both pins for 13.3 ns plus up to one ``clk_pix`` cycle. No
run staggered the two pulses, and the only word after a held release was a
frame start on the second edge, followed by rows that are ignored in any
case.

The testbench now works as follows:

* Every pulse is exactly one cycle of its own clock, and the bench fails
  when a pin's low time differs (a held stream may stretch ``rst_pix_n`` to
  the next falling edge). The ``resets`` runs now apply 25 pulses at the
  minimum each.
* A pulse of both pins can be staggered. ``rst_fab_n`` falls up to 7/8 of
  a ``clk_pix`` period after ``rst_pix_n``, or ``rst_pix_n`` falls up to 7/8
  of a ``clk_fab`` period after ``rst_fab_n``, and the bench fails if the
  two pulses do not overlap.
* A held ``rst_pix_n`` pulse is one cycle long and ends at a falling edge,
  so the next word is sampled on the second rising edge after the release.
* ``+power_up=minimum`` makes the power-up pulse exactly one cycle of each
  clock from the same instant.
* A reset marks the frame in delivery as interrupted only once that frame
  has delivered a word. A frame that it ends before its first word must
  still arrive as the case expects.

The new run ``reset_minimum`` uses the minimum power-up and contains:

* six frames, each hit in mid-traffic by both resets with staggers of -7,
  -4 and -1 eighths of ``clk_fab`` and 1, 4 and 7 eighths of ``clk_pix``,
  every other one with about 50 records waiting behind a stalled fabric and
  the others with random ``rec_ready``. Each following frame must start
  clean.
* a held ``rst_pix_n`` pulse with a frame start on the second edge, which
  must be ignored with its frame.
* a held pulse followed by a register packet on the third edge. Its
  threshold must be taken, or the next frame has other records.
* a held pulse followed by a register packet on the second edge that sets
  ``x0`` to 1,000. It must be ignored whole, or the next frame loses its
  left half.

The run applies 17 pulses at the minimum and checks 8 frames (5,151
records in the simulator, 5,138 in Verilator, whose random ``rec_ready``
differs). Each new check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - model in which the first word taken is on the fourth edge
     - the frame after the register packet differs, 965 errors
   * - model in which the word on the second edge is taken
     - 1,930 errors
   * - bench with ``rst_pix_n`` pulses 25% long (local copy)
     - ``rst_pix_n was low for 11.160 ns, not the minimum pin low time of 8.928 ns``
   * - a stagger of -8, so the pulses only touch
     - ``the two reset pulses did not overlap``

The depth of the ``clk_fab`` synchronizer cannot be seen at the ports. The
bench checks that ``rec_valid`` is low in the first ``clk_fab`` cycle after
each release of ``rst_fab_n``. The bound of 10 ``clk_pix`` plus 10
``clk_fab`` cycles until ``ready`` rises is checked only indirectly, by the
frames that follow the long resets of ``resets`` at once.

The first case generator marked two words as ignored after a held release,
where the design and the specification ignore one. It now marks one. Only
the ``resets`` case uses that path, and its files are unchanged, since its
second word is a plain row word that is ignored in any case.

Other bench checks
------------------

* The pass-through check of every run now fails when it compared fewer
  than all ``clk_pix`` cycles but two. A bench copy that expects one cycle
  of latency fails in every cycle, and a copy that never starts the
  comparison fails with ``compared in only 0 of 20227 cycles``.
* The workload's drops are now counted from the frame-end marker that
  arrives. Before, they were read at the marker's expected place, so a
  stalled fabric reported ``record_overflows 0`` while words failed. With
  the fabric stalled for 20 rows the run now reports 2,853 and fails. With
  one record bit flipped in the expected words it fails at word 4,000.
* The pixel rate is measured from the simulation time of each row, not
  computed from the period. It is still 224.0 Mpixel/s.
* A failing run ends with ``$error``, so the simulator's exit code is 1.

Exit criteria and their runs
----------------------------

.. list-table::
   :header-rows: 1

   * - criterion
     - run or check
     - what it asserts
     - result
   * - pass-through at two cycles, RTL
     - every bench run
     - at every falling ``clk_pix`` edge after the first, the 145 outputs
       equal the random inputs driven two edges before, through every reset
     - 11 runs pass, 20,225 to 332,668 cycles each, also on both netlists
   * - pass-through at two cycles, netlist
     - ``passthrough-check``
     - outputs equal a two-stage reference after every rising edge, at
       every falling edge and after every reset pin change, 4,000 cycles
       with 24 reset pulses of 1 to 20 cycles
     - routed netlist: 8,046 samples, 0 mismatches; a three-stage
       reference fails
   * - 32-row dense band
     - ``workload``
     - centre rows 3 to 34 with 234 to 240 candidates each, the fabric
       ready in every cycle; all 7,695 words (7,662 records, 32 row markers,
       the frame-end marker) equal the model's bit for bit, in order, and
       the frame-end marker reports no drop
     - pass, ``record_overflows 0``, 224.0 Mpixel/s
   * - each reset alone at the minimum length
     - ``resets``, ``resets +seed=2``
     - each pin alone for exactly one cycle of its clock in eight phases in
       mid-traffic: an exact prefix until the reset, the interrupted
       marker or nothing after it, ``rec_valid`` low at once or within four
       ``clk_fab`` cycles, no transfer in the first cycle after the release,
       and the next frame exact up to its own reset
     - pass, 25 pulses at the minimum in each
   * - both resets together at the minimum length
     - ``resets``, ``reset_minimum``
     - both pins for one cycle each, from the same instant (four phases)
       and staggered (six overlaps), with the same checks, and at power-up
     - pass
   * - first word after a pixel reset
     - ``reset_minimum``
     - a word on the second edge after the release is ignored and the
       word on the third edge is taken
     - pass
   * - link words through BIST
     - ``link_bist``
     - all 512 words of LINK0 and LINK1 after a frame equal the model's
       lists over the fill
     - pass

Sign-off checks before and after
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench (Verilator)
     - 13 of 13 items, 9 runs, 13.7 s of simulation
     - 15 of 15 items, 11 runs, 15.8 s
   * - mutants, standard draw
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - mutants, ``--seed 2``
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage
     - 98.6% lines, 97.3% branches
     - 98.6% lines (1,141 of 1,157), 97.3% branches (395 of 406)
   * - gate-level bench (``gatesim``)
     - 9 runs pass (release rebuild)
     - 22 of 22 items: 11 runs on the synthesized and the routed netlist,
       each from three random starts and from all ones, 1,274 s

The standard draw's survivors are those of :doc:`04-mutants`: the clock
gate's test enable inverted, the FIFO write phase leaving STOP early, the
contour writer's frame flag without reset and its row counter updated
outside active slots, and the grid window's row start and column trigger
stuck at 1. The second draw still leaves four:

.. code-block:: text

   survivor 19 (all): rtl/zel_clock_gate.sv:9: ... clk inverted at pin CLK of u_contour.u_queue.g_bank[0].u_bank.g_entry[38].u_gate.u_cell
   survivor 20 (all): rtl/zel_fifo_phase.sv:45: u_fifo.u_write.u_phase.phase[1] stuck at 1 in 'phase_next = CLEARED;'
   survivor 28 (all): rtl/zel.sv:67: scan_enable stuck at 0 in 'test_mode | scan_enable', in the logic of ... cg_test
   survivor 98 (control): rtl/zel_cordic_vectoring.sv:122: g_lane[1]...g_stage[6].valid_q is never reset

We see no port test for them. The inverted gate clock loads queue entry 38
half a cycle early, and the queue never reads an entry in the cycle that
writes it. ``scan_enable`` is 0 in functional operation. The stage valid
without reset is reloaded from a reset stage in the first cycle, and the
writer ignores slots until a frame start. The FIFO phase variant is of the
kind that :doc:`04-mutants` simulated against the original through every
reset type and length, and the new staggered pulses did not catch it
either. Coverage did not move. What is left uncovered is the ``test_mode``
selection of the resets and the solver's saturation branches, which no
new run reaches.

Open and not run
----------------

* The stream test that compares the list of case folders expected the
  first generator's eight cases and failed once the two new folders were
  added. Its list now holds ``link_bist`` and ``reset_minimum``, and it
  compares only the first generator's cases with their generator; the two
  new cases are compared with their own generator by a test of their own.
* The pass-through check on the netlist was run by its script on the
  routed netlist only, not through make and not on the placed netlist.
* No run changes ``test_mode``, so the rule that it may change only while
  both pins are low is not exercised by the bench.
