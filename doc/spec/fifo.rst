Record FIFO and BIST access
===========================

The record FIFO (``zel_record_fifo``) carries the contour writer's 64-bit
records from ``clk_pix`` to the fabric's ``clk_fab``. It is built from the two
two-port 512 x 32 macros FIFO0 (record bits 31:0) and FIFO1 (bits 63:32).
Port A of both macros is written on ``clk_pix`` and port B is read on
``clk_fab``. The pointers cross between the clocks in Gray code through
two-flop synchronizers (``zel_sync``). The record port registers sit behind
port B. The FIFO holds 512 records, and up to four more wait in the record
port's registers.

The unit is split by clock:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - module
     - clock
     - contents
   * - ``zel_fifo_write``
     - ``clk_pix``
     - write pointer, its Gray copy, view of the read pointer, ``free``,
       ``ready``
   * - ``zel_fifo_read``
     - ``clk_fab``
     - read pointer, its Gray copy, view of the write pointer, read
       pipeline, held records, ``rec_valid`` and ``rec_data``
   * - ``zel_fifo_phase`` (one per side)
     - own side's
     - reset phase of the side, stepped against the other side's phase

Write side
----------

A record is written when ``write`` and ``ready`` are both high and ``free``
is not zero at a ``clk_pix`` edge. A write with ``free`` at zero is refused,
so that a faulty writer cannot overwrite records that wait in the FIFO. The word goes into both macros at the address of the write
pointer, which then advances. The pointer is 10 bits wide, and its top bit
tells a full FIFO from an empty one. Its Gray copy is a register loaded from
the pointer, so it changes one cycle after the write. The read side therefore
never sees a pointer that covers a word still being written.

``free`` is a register. In every cycle it equals 512 less the number of
entries in use, where the count takes every write accepted before the
current cycle and the read pointer as last seen through the synchronizer
(converted to binary and registered). The read pointer view only lags, so
``free`` may understate the space but never overstates it. A read on
``clk_fab`` shows in ``free`` at most one ``clk_fab`` cycle plus five
``clk_pix`` cycles later. ``free`` is zero while ``ready`` is low and in the
first cycle that ``ready`` is high, when the view is not yet known to be
current.

Read side
---------

The read side issues a read of port B when the FIFO is not empty (the write
pointer view differs from the read pointer, both in Gray code) and fewer than
four records are held in the port's registers or in flight. The macro's word
is registered in the wrapper one cycle after the read. It goes into the
output register when that register is empty or is being emptied by a
transfer, and otherwise into one of three held-record registers. The output
register is refilled from the held records first, so order is kept.

The count of four covers the two reads in flight behind a stalled output, so
the port moves one record in every ``clk_fab`` cycle while ``rec_ready`` is
high, whatever the ratio of the clocks. The read pointer's Gray copy is
loaded one ``clk_fab`` cycle after the read, so the write side cannot reuse
an entry whose read is still under way in the macro.

A word written at a ``clk_pix`` edge raises ``rec_valid`` at most one
``clk_pix`` cycle plus six ``clk_fab`` cycles later, when the port is empty.
The held-record registers and ``rec_data`` have one clock gate each, enabled
only when they load.

Bounds by release
-----------------

The bounds of this chapter are counted in cycles of each clock and hold at
every ratio. In time they depend on the ``clk_pix`` period of the release,
with ``clk_fab`` at 13.333 ns in both:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - bound
     - release 1.3 (112 MHz)
     - releases 2.0 to 2.2 (125 MHz)
   * - write to ``rec_valid``, empty port (1 ``clk_pix`` + 6 ``clk_fab``)
     - 88.9 ns
     - 88.0 ns
   * - read to ``free`` (1 ``clk_fab`` + 5 ``clk_pix``)
     - 58.0 ns
     - 53.3 ns
   * - release to ``ready`` (10 ``clk_pix`` + 10 ``clk_fab``)
     - 222.6 ns
     - 213.3 ns
   * - fill behind a stalled fabric (516 words)
     - 4.607 us
     - 4.128 us
   * - drain of 516 words
     - 6.880 us
     - 6.880 us
   * - drain of 516 words, in ``clk_pix`` cycles
     - 771
     - 860

Behind a stalled fabric the memory takes 512 records and the port's
registers four more, one per ``clk_pix`` cycle. Once the fabric is ready
they leave one per ``clk_fab`` cycle, so a full FIFO takes 516 ``clk_fab``
cycles to empty. At 125 MHz the writer can write 860 words in that time,
against 771 at 112 MHz. The specification gives the bounds that follow
for a stream of candidates (Clock ratio).

``tests/test_clock_ratio.py`` runs the FIFO at 8.000 ns and 13.333 ns. It
measured at most 74.6 ns from a write to ``rec_valid``, 45.3 ns from a read
to ``free`` and 92.0 ns from the later release to ``ready``, and the 516
words went in on 516 consecutive ``clk_pix`` cycles and out on 516
consecutive ``clk_fab`` cycles. The bench runs ``stall`` and ``bist`` at
``+period_ns=8.0`` (release 2.2's sign-off, run 28) fill the FIFO behind a
stalled fabric and drain it.
Each of the three stalls of ``stall`` cuts its first row after 515 words,
and ``bist`` drains with random ``rec_ready`` through all 512 addresses.

Reset scheme
------------

A reset of either domain resets the FIFO as one unit. A reset of one side
alone must not clear that side's pointer while the other side runs, because
the other side would then see the pointer jump (with 50 records waiting, a
read pointer cleared alone hands the fabric 300 entries again). A reset may
also not reach the other side's registers asynchronously, because it would
clear them inside that side's setup window while that side is not in reset.
So each side's reset acts on its own side only, and the two sides agree on
the clearing through a phase register on each side.

The phase is two bits in Gray code, so the other side, which sees it through
a synchronizer, always sees either the old or the new phase. Each side steps
its phase by the other side's phase as seen (the view):

.. list-table::
   :header-rows: 1
   :widths: 15 10 40 35

   * - phase
     - code
     - meaning
     - next phase
   * - RUN
     - 00
     - the side may transfer; it is running while the view is RELEASE or
       RUN
     - STOP when the view is STOP
   * - STOP
     - 01
     - stopped; ``ready`` or ``rec_valid`` low, reads and writes blocked
     - CLEARED when the view is STOP or CLEARED; the side clears its
       pointer and Gray copy (and the read side its pipeline) in that step
   * - CLEARED
     - 11
     - stopped, pointer zero
     - RELEASE when the view is not STOP
   * - RELEASE
     - 10
     - stopped, pointer zero, waiting for the other side
     - RUN when the view is not CLEARED

The side's own reset puts its phase into STOP at once and holds it there.
The running flag (``ready`` on the write side) is a register that is cleared
by the same reset, and it is set only when the phase enters or stays in RUN
with the view at RELEASE or RUN. A side that comes out of RELEASE while the
other side is in STOP passes through RUN for one cycle without running and
then follows the other side into STOP.

A reset of the write side alone in mid-traffic therefore runs as follows:

#. ``rst_pix_n`` falls. The write side is in STOP and ``ready`` is low at
   once. Its pointer keeps its value.
#. The read side sees STOP, drops ``rec_valid`` on its next edge, discards
   the held records and the reads in flight, and enters STOP.
#. Each side sees the other in STOP and clears its own pointer on its own
   clock, entering CLEARED. The write side does this only after its reset is
   released, because its reset holds it in STOP.
#. Each side sees the other in CLEARED and enters RELEASE, and then sees the
   other in RELEASE and enters RUN.

A side clears its pointer only while the other side is stopped (in STOP or
CLEARED as seen, and it cannot pass RELEASE before this side does). A side
runs only after it has seen the other side in RELEASE or RUN. The other side
cleared its pointer at least one of its cycles before it entered RELEASE, so
the pointer view is current by then. Neither side therefore sees a pointer
jump while it runs, and no record is delivered twice. Records that were in
the FIFO when the reset came are lost, and records written after the reset
start again at entry 0.

The synchronizers of the phase and pointer views have no reset. A reset
value would report a state of the other side that it never had.

Reset length
~~~~~~~~~~~~

A side stays in STOP until the other side has seen it there, so the FIFO
needs no minimum reset length of its own. A reset pin pulse of one cycle of
its own clock is enough, alone or with the other reset, as long as both
clocks run. The reset synchronizer of the side holds the side's reset for
two more edges after the pin is released, so the side's view of the other
phase is filled before its first step. At power-up both resets must be
asserted together, so that both phases start in STOP.

We bound the time from a reset to running again by counting steps. A phase
change on one side reaches the other side's phase register within four cycles
of the receiving clock (up to one cycle to the first edge, one more if the
first sampling resolves to the old value, one for the second stage and one
for the step). From the later of the two synchronized releases, both sides
run again within 10 ``clk_pix`` cycles plus 10 ``clk_fab`` cycles. While a
side runs it can see the other side's reset only through the view, so
``ready`` falls at most four ``clk_pix`` cycles after ``rst_fab_n`` (after
its synchronizer) falls, and ``rec_valid`` at most four ``clk_fab`` cycles
after ``rst_pix_n`` falls.

A reset that falls while the other side is in RELEASE changes both bits of
the phase at once. The other side may then see RUN or CLEARED for one cycle
before STOP. In the worst case it runs for that cycle, which stays inside the
four-cycle bounds above. No record can move in it: the read side finds the
FIFO empty, and the write side shows ``free`` as zero in its first running
cycle, so the contour writer writes nothing.

Test mode
~~~~~~~~~

In test mode the top passes both reset pins straight to the FIFO, without
their synchronizers. The phase registers are then reset and released
directly from the pins, and the release must not fall near an edge of the
side's clock. A reset pin then still stops its own side at once, and the
sequence above runs when it is released with the clocks running. Scan shift
leaves arbitrary values in the pointers and phases, so both resets must be
asserted together after a scan test, as at power-up, before records are
written. The clock gates of the read side are forced on by ``cg_test``.

BIST access
-----------

The BIST unit (``zel_bist``) connects the BIST port to port A of all twelve
macros through their BIST pins. It runs only while both reset pins are
asserted, so every functional enable of the macros is low. Its reset is the
one of the interface notes (Resets, Test mode and scan): outside
``test_mode`` its registers are reset at once when either pin is released,
and released through the unit's own two-flop synchronizer on ``clk_pix``
only while both pins are low. In ``test_mode`` the unit follows
``rst_pix_n`` alone.

The port's signals are registered at the port. The BIST enable of the
macros is one register shared by all twelve macros. It changes only after a
cycle in which no macro was accessed, and no access is made in the cycle
after it changes, as the macros' datasheet requires. A request reaches the
selected macro one cycle after the port register. Macros of fewer words use
the low address bits only (9 for FIFO0 and FIFO1, 8 for LINK0 and LINK1).

Port B of FIFO0 and FIFO1 has no BIST path, because its clock is
asynchronous to the BIST port. Port B is covered instead by the functional
test that fills the FIFO and reads all 512 addresses through the record
port. A fault that only port B's read path can see is not found by BIST.
