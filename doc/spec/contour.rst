Contour writer
==============

The contour writer (``zel_contour``) turns the corrected candidates of each
slot into 64-bit records. It numbers the candidates of a row, links each one
to a candidate of the row above, queues the records, and writes them into the
record FIFO one per cycle, followed by a row marker at the end of each row and
a frame-end marker at the end of the frame. It never stalls the slots. When
the FIFO runs short of space it drops records by the rules below and reports
the drops in the markers. The model is ``zel.contour``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_pix`` and the pixel domain's reset, asynchronous assertion
   * - ``cg_test``
     - in
     - forces the clock gates open in test
   * - ``tag``
     - in
     - slot tag (see Slots and tags)
   * - ``lanes[LANES-1:0]``
     - in
     - valid, odd, corrected x and y (U12.5), angle (U12), step (U10),
       aligned with ``tag``
   * - ``step_min[9:0]``
     - in
     - from release 1.2: the frame's ``step_min``, the front's
       ``frame_step_min``, copied into the writer's own floor on
       ``tag.frame_start``
   * - ``fifo_write``, ``fifo_wdata[63:0]``
     - out
     - one word into the record FIFO, both driven from registers
   * - ``fifo_free[9:0]``
     - in
     - free FIFO entries as the write side sees them, counting every write
       made before the current cycle
   * - ``fifo_ready``
     - in
     - low while the FIFO or its read side is in reset
   * - ``bist_link[1:0]``, ``link_rdata[1:0]``
     - in, out
     - BIST port A of LINK0 and LINK1 and their registered read data

In a cycle with ``tag.slot`` set, ``lanes[i].valid`` marks pixel
(2k + ``lanes[i].odd``, y) as a candidate. With two lanes, lane 0 carries the
even pixel and lane 1 the odd one. With one lane at most one candidate
arrives per slot.

Numbering
---------

The candidates of a centre row are numbered 0 to 254 in raster order, the
even pixel of a slot before the odd one. Candidates after the 255th are
dropped at once and counted as drops of the row. A row "had candidates"
when at least one candidate arrived in it, numbered or not. From release 1.2
the candidates below the frame's step floor are removed first (see the
specification, Step-height floor), so that only those that pass arrive
here. Release 1.3 counts the removed ones for the row markers (Removed
count, below).

Links
-----

Every numbered candidate is linked to a numbered candidate of the previous
centre row (y - 1) of the same frame. The first row of a frame has no
previous row. Angles are compared on 10 bits:

.. math::

   a_{10} = \left\lfloor \frac{a_{12} + 2}{4} \right\rfloor \bmod 1024

Two candidates are close in angle when their 10-bit angles differ by at most
64 codes around the circle, that is when
(a - b) mod 1024 is at most 64 or at least 960. 64 codes are 22.5 degrees.
Each angle moves by up to half a code in the rounding, so measured on the
12-bit angles the limit is 22.5 degrees with a tolerance of one 10-bit code,
about 0.35 degree. For example, 12-bit angles 0 and 257 link (codes 0 and 64),
while 1 and 258 do not (codes 0 and 65).

A candidate at pixel x looks at the previous row's pixels x, x - 1 and
x + 1, in this order, and takes the first numbered candidate there that is
close in angle. The pixel straight above is nearest. The two diagonals are
equally near, and we give the tie to x - 1, the one earlier in raster order.
The link field holds that candidate's number, or 255 when there is none.

Links are made from the previous row's numbering, whatever the FIFO did with
that row. A link of n or above into a row whose marker reports n delivered
records points at a record that was dropped.

Link list
~~~~~~~~~

LINK0 and LINK1 (256 x 32 single-port SRAMs) hold the link lists in
ping-pong. The current row is written into one while the previous row is read
from the other, and they swap at the end of every presented centre row,
with or without candidates. After a reset the first centre row is written
into LINK0. A row's list has one word per pixel pair with a numbered
candidate, in pair order, at addresses 0 upward, and the words of an earlier
and longer list stay above it. A row has at most 255 such words.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - field
   * - 31:22
     - pair index k
   * - 21
     - even pixel 2k is a numbered candidate
   * - 20:11
     - its 10-bit angle (zero when bit 21 is clear)
   * - 10
     - odd pixel 2k + 1 is a numbered candidate
   * - 9:0
     - its 10-bit angle (zero when bit 10 is clear)

The word does not hold candidate numbers. The reader counts the valid bits
of the words as they arrive from the SRAM and gives each word the numbers of
its even and odd candidate.

Window and head drop
~~~~~~~~~~~~~~~~~~~~

The neighbours of slot k's candidates lie in pairs k - 1, k and k + 1 of the
previous row. We hold the previous list in a shift queue of six words. Its
first three words are the window that the link stage compares, and the other
three are prefetched. The rule that keeps the window right is:

* at the end of every slot k, with or without candidates, the head word is
  dropped when its pair index is below k.

Suppose that at the start of slot k the head's index is at least k - 1. At
the end of slot k the head is dropped if its index is k - 1, so the next
head's index is at least k, the bound for slot k + 1. At slot 1 the bound is
0, which every word meets. As the words' indices rise strictly, the words of
pairs k - 1, k and k + 1, where present, are among the first three. One drop
per cycle is enough, because the bound rises by one per slot.

A head that is dropped only in slots with candidates stalls on an empty
stretch. With 200 candidates at x = 100 to 299 and one at x = 1000 in row
y - 1, and one candidate at x = 1000 in row y, the head would still be at
word 0 at slot 500, and the candidate would get no link where the rule gives
200. A drop rule that keeps pair k - 1 at the end of slot k (index below
k - 1) lags by one word. With previous candidates at pixels 20, 22, 24 and
26 (pairs 10 to 13, angles 180, 0, 180 and 0 degrees) and a current
candidate at pixel 25 (angle 0), pair 13 reaches the window one slot late,
and the link is 255 where the rule gives 3. Both cases are in the tests.

The prefetch reads one word per cycle. The SRAM returns a word two cycles
after its address, so a read is issued while the queue's words plus the
reads in flight number fewer than six. This count leaves out the current
cycle's drop, which keeps the issue logic off the link loop. In steady state
two reads are in flight and three words are in the window, so the window
refills every cycle. At the swap the queue and the reads in flight are
cleared, and the new previous list is prefetched in horizontal blanking.

Link loop
~~~~~~~~~

The head-drop decision, the shift of the queue and the comparison of the
window against both candidates close in one cycle. The loop itself is the
10-bit comparison of the head's index with k, which selects every queue
word's next value. The comparisons run beside it from registers: the
candidates' angles are registered at the writer's input, each of the six
window angles is compared with each candidate, and the words of pairs k - 1,
k and k + 1 are found by equality of their indices. The link is then chosen
by an AND-OR of the numbers that the queue already holds. No multicycle
exception applies.

Record queue
------------

With two lanes up to two records arrive in a slot, and the FIFO takes one
word per cycle. The queue is two banks of 64 records. A record goes to the
bank of its candidate number's low bit, so the two records of a slot always
go to different banks. The read side takes the records in number order,
alternating between the banks, one per cycle.

The queue holds a run of consecutive numbers, so neither bank holds more than
half of it, rounded up. The worst run is set by the cap: 255 records arrive
in 128 slots, and the read side starts one cycle after the first pair is
written. At the end of the 127th slot 254 records have been written and 126
read, so the queue holds 128 records, 64 with even and 64 with odd numbers.
In the following slot one record is written and one read. With one lane the
queue has two records in each bank. Steering by lane would fail: 85 slots
with both candidates and then 85 with only the even one would need 85
entries for lane 0.

The bound holds while the queue is empty when a row's first record arrives.
The row's tags end at slot 1,022 and the next row's begin at slot 1 after
the 192 cycles of horizontal blanking, 194 cycles later, while a row drains
in at most 129 cycles after its last slot (128 records and its marker). The
tags of consecutive rows must be at least 130 cycles apart. The writer never
waits for FIFO space, so these bounds count only ``clk_pix`` cycles and hold
at 125 MHz as in release 1.3 (specification, Clock ratio).

Markers
-------

Records leave in the order of their rows. After the last record of a row
that had candidates, the writer offers a row marker. A row without
candidates has no marker. On ``tag.frame_end`` the writer offers a frame-end
marker, after the marker of the frame's last row. The layouts, widths and
ranges are in the specification's record format tables. The fields are:

* row marker: the centre row, the records delivered (n), the candidates
  numbered, the records dropped since the last row marker that was written
  (sticky), the cut bit, and in release 1.3 the removed count in bits 10:0
  (zero in releases 1.1 and 1.2, whose bits 15:0 are zero).
* frame-end marker: the centre row of the frame's last slot, the candidate
  records delivered in the frame, the records dropped in the frame (cap, cut
  and reset drops, and one for each refused row marker), and the
  interrupted, short and lost-marker bits.

Every count saturates at the largest value of its field.

Removed count
~~~~~~~~~~~~~

In release 1.3 a row marker reports, in bits 10:0, the candidates of its
frame that the floor removed in its row and in the rows since the frame's
previous row marker was offered; bits 15:11 stay zero. The rules are the
specification's (Removed count):

* A candidate counts when its lane's valid bit is set and the compare at
  the capture stage clears it, with a frame open. Both lanes of a slot can
  count.
* At the last slot of a row that had a passing candidate, which is the row
  end that sends an event, the count with that slot's removals is copied
  into a held value and the count restarts. A row whose candidates are all
  removed sends no event, so its removals stay in the count for the next
  row end.
* The count restarts at each frame start and at ``rst_n``. The removals
  after the frame's last row end are therefore never reported.
* The row marker takes the held value when the offer stage builds it. A
  refused row marker loses its held value: the next row end holds only the
  removals after it. The lost-marker bit and the sticky drops follow the
  rules of FIFO space, as before.
* The count saturates at 2,047.

The removal is registered beside ``cap_valid`` (``cap_removed``, a
candidate below its frame's floor). The count runs in three slices one
cycle apart: bits 1:0 at the capture stage, bits 5:2 one cycle later and
bits 10:6 with the saturation bit two cycles later, each taking the carry of
the slice below from a register, so that no path runs the whole count.
Every event restarts each slice in its own cycle, and a row end copies each
slice into its part of the held value in the same cycles. The marker's word
reads the held value 3 to 131 cycles after the first of these writes (the
record queue's drain bound of 128 records and the writer's pipeline), and
the next row end changes it at least 1,022 cycles after the row's last
slot, so the held value needs no queue beside the events.

FIFO space
----------

The writer subtracts its own write of the current cycle, which the FIFO has
not counted yet, from ``fifo_free``. An offer is then written only while this
free count is at least:

.. list-table::
   :header-rows: 1

   * - offer
     - free entries needed
   * - candidate record
     - 3
   * - row marker
     - 2
   * - frame-end marker
     - 1

The reserve makes sure that every frame which wrote anything can end with its
frame-end marker, since after any write of a record or row marker at least
one entry stays free.

Once a record of a row is refused, the rest of that row's records are
dropped even if space returns, so the numbers 0 to n - 1 that were delivered
stay valid. The row marker then has the cut bit set and n delivered records.
Every dropped record adds one to the sticky count and to the frame's count,
whether the cut rule, the cap or an interruption dropped it. The cap's drops
of a row are added when the row's marker is offered. A written row marker
carries the sticky count and clears it. A refused row marker, and a row
marker dropped because its frame was interrupted, adds one to the frame's
drops and sets the frame-end marker's lost-marker bit. It adds nothing to
the sticky count, which counts records only, and leaves that count to the
next row marker, even in a later frame.

Resets and interruptions
------------------------

After ``rst_n`` the writer is idle: both link lists are empty, the queue is
empty and every count is zero, the removed count and its held value among
them. It ignores slots until the first
``tag.frame_start``. That first frame is delivered like any other, with no
links in its first row.

While ``fifo_ready`` is low nothing is written. Once ``fifo_ready`` has been
low in any cycle of a frame, the frame is interrupted: its remaining records
and row markers are dropped and counted as FIFO space gives, and its
frame-end marker is written if the FIFO is ready with one free entry at that
point, with the interrupted bit set. Records that the FIFO had taken before
its reset count as delivered. At the next ``tag.frame_start`` the writer
starts a clean frame if ``fifo_ready`` is high, and an interrupted one
otherwise. The interface notes (Resets) give the time at which a frame
start reaches the offer stage, where this is decided. The sticky count
survives frames and is cleared only by ``rst_n`` and by a written row
marker.

A reset of the writer in mid-frame ends that frame's words where it falls,
with no row or frame-end marker, and the tags of the rest of the frame are
ignored. In the block the same reset also clears the record FIFO.

Timing and structure
--------------------

.. list-table:: Pipeline
   :header-rows: 1

   * - stage
     - work
   * - capture
     - tag and lane results registered
   * - link
     - numbering, angles rounded, window comparison, head drop, link word
       built
   * - queue write
     - records into the banks, link word into the SRAM, events queued
   * - pick
     - next record, or the row or frame event once its records are out
   * - offer
     - space rules applied, marker built, word into the FIFO register

A record written with an empty queue reaches ``fifo_write`` five cycles after
its slot is at the writer's input, and a row marker follows five cycles after
the row's last slot when the queue is empty by then.

Frame starts, row ends and frame ends travel as events in a queue of four
beside the records. A row end carries the row's count of numbered candidates
and of candidates dropped by the cap. The pick stage takes a row end only once
it has picked that many records of the row, and it resets its record count
there, so the count's low bit always names the bank of the next record. A row
without candidates sends no event.

The event queue never holds more than two events. A row end waits at the
head only while its row's records drain, at most 128 of them (Record
queue), and the frame end can follow it at once. The next event, the next row's end
or the next frame's start, comes at least 1,022 cycles later, because a run
takes 1,022 cycles and the front presents a frame start only ahead of the
frame's first run (front, Window and slot tags). The queue's overflow
assertion checks this in every simulation of the RTL.

The queue's banks are built from plain flops with one clock gate per record
entry, enabled by that entry's write. The capture registers, the link word
and record stage, the window words, the offer register and the FIFO word
register are gated by their valid bits. The record drops bit 16 of x and of
y, which the correction's saturation always leaves 0, so an entry holds 62
bits, and the writer puts the two zeros back.

Results
-------

We synthesized ``zel_contour`` with two lanes at the slow corner (1.08 V,
125 C) with the clock at 7.728 ns, the period less the 1.2 ns that scan, OCV
and uncertainty will take later. These are estimates before placement and
before scan insertion. Synthesis trades spare time for area, so a run against
the full 8.928 ns leaves only 0.18 ns by its own estimate. The block's
synthesis must therefore keep the 1.2 ns as a margin in its constraints.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - figure
     - value
   * - cells of the writer, LINK0 and LINK1 included
     - 20,802, of them 9,254 flops and 135 clock gates
   * - area of the writer, 98,977 um2 of macros included
     - 668,458 um2
   * - record queue alone
     - 16,058 cells, 8,092 flops, 128 clock gates, 480,896 um2
   * - writer with one lane, macros included
     - 4,934 cells, 1,288 flops, 194,527 um2, +0.06 ns at 7.728 ns
   * - worst slack by the synthesis layout estimate
     - +0.009 ns at 7.728 ns (the pick stage), so 1.209 ns spare at 8.928 ns
   * - worst slack by the path report
     - +0.23 ns at 7.728 ns (the frame drop count)
   * - link loop (head word to window word) by the path report
     - +1.30 ns at 7.728 ns, so 2.50 ns spare at 8.928 ns
   * - window to the record's link field by the path report
     - +2.05 ns at 7.728 ns

The link loop is not the writer's critical path. On release 2.2's routed
layout at 8.000 ns it keeps +1.840 ns at the slow corner and +5.412 ns at
the fast one (run 28). The pick stage (event
head, due test, queue read and offer multiplexer) and the offer stage's
counters are. To keep the FIFO space test off the frame drop counter, the
offer stage registers each cycle's drops and adds them in the next cycle, and
the pick stage never offers two events back to back, so a frame-end marker
always reads complete counts.

Verification
------------

The model tests cover the numbering cap, the link rule at its angle boundary
(12-bit angles 0 and 257, 1 and 258, and the wrap at 4,095), the nearest-wins
order and the tie, the empty-slot head drop, the dense previous row, the
queue bound under number steering, the three word layouts and the cut and
sticky rules. For release 1.3, ``tests/test_removed_count.py`` covers the
removed count: the count of each row, the carry across rows without
markers, saturation at 2,047, the restart at frame start, the removals
after the last marker, the refused marker, both lanes removed in one slot,
and zero in releases 1.1 and 1.2; and it runs every committed case under
the three releases. The bench case ``removed_count`` checks the count on
the block, release 1.3's twelfth bench run.

The RTL unit test drives slots and lane results into the writer and a FIFO
model that sees reads three cycles late, with both one and two lanes. It
compares every word written with the model: exactly for frames without
pressure, and by the cut rule, with each row's delivered count and refused
markers taken from the words, for a three-row drain stall in a dense band
that resumes in mid-row and for ``fifo_ready`` low in mid-frame. It also
resets the writer in mid-frame and checks the first frame after the reset,
and runs dense bursts at the end of one row and the start of the next at the
130-cycle row gap. The queue's overflow assertion fires when the gap is cut
to 40 cycles. The testbench checks every word written against the free count
that its decision saw (three entries for a record, two for a row marker, one
for a frame-end marker).

The block tests in ``tests/test_frame_markers_rtl.py`` run the top-level
testbench, with two lanes and with one, on frames restarted twice right
behind a row capped at its end and on runs of one-word frames at spacings of
one to four cycles, each followed by frames with slots. Every word must
match the model and the overflow assertion must stay silent. A probe beside
the bench checks the frame start's delay to the offer stage that the
interface notes give (Resets).
