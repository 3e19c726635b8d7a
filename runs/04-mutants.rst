Mutants: survivors and the tests that answer them
=================================================

The sign-off command's mutant check first ran once the bench passed
(commit 4a0c8d3):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 516 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control-logic bar (14 of 20) was met by a hair. Each survivor got a
better test, never a design change (commit c341864):

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - moment lane, a low product bit inverted
     - a moment sum near a rounding tie
     - new ``tall`` case with windows whose Im Z11 sum lies within a few LSBs
       of a tie (10 positions, searched with the model)
   * - gradient, bit 7 of the frame threshold stuck at 1
     - candidates between the threshold and the threshold with bit 7 set
     - ``tall`` has 828 candidates with magnitudes from 600 to 727 and bars
       just below, at and above the threshold of 600
   * - link window, an entry bit inverted on shift
     - links at the angle tolerance
     - ``tall`` has 39 links at the tolerance
   * - grid window, row start inverted
     - nodes of the wrong grid row
     - ``tall`` is 84 rows high, so the window's row base moves at y = 72
   * - BIST, read requested on every access
     - ``bist_rdata`` changes on a write
     - the ``bist`` run checks that it holds the last read's word, and reads
       every written word again after each pass
   * - clock gate, test enable inverted
     - the gate is always open
     - set aside by the command, since ``test_mode`` is held at 0 as an
       inserted input

Survivors that no input at the ports can show, by argument: the FIFO write
side going from CLEARED to RUN without RELEASE (simulated against the
original over 448 reset trials of every type and length: start of running
moves by at most 27 ns, within the specified 10 + 10 cycles, and no record
can reach ``rec_valid`` in the changed window); the contour writer's frame
flag without reset, and its row counter updated outside active slots (the
front never presents a slot before a frame start, and both share one reset);
the grid's row base reloaded every cycle (refill reads fall within the same
row's slots, where the value is the same); the extra column load at
k = 1004 (the overwritten column is last used at slot 931 and reloaded
before its next use).

After the tests (standard draw, and a second draw for review):

.. code-block:: text

   standard:  all-modules 28 of 30 caught (bar 26), control 16 of 20 (bar 14)
   --seed 2:  all-modules 26 of 30, control 19 of 20

Left open from the second draw: a LINK0 BIST address bit inverted at every
access (a one-to-one address swap that BIST alone cannot see; a BIST read of
link words that the contour writer wrote would), and another FIFO phase
variant like the first.
