Record port
-----------

The record port carries the contour writer's records to the fabric on
``clk_fab``. It is a valid and ready interface. ``rec_valid`` and ``rec_data``
come straight from registers, and ``rec_ready`` goes into the read side's
logic.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - port
     - dir
     - clock
     - function
   * - ``rec_valid``
     - out
     - ``clk_fab``
     - a record is offered
   * - ``rec_ready``
     - in
     - ``clk_fab``
     - the fabric takes the offered record
   * - ``rec_data[63:0]``
     - out
     - ``clk_fab``
     - the record, in the format of the Record format section

The row marker's bits 15:0 differ by release. In releases 1.1 and 1.2
they are zero. In release 1.3 bits 10:0 hold ``removed``, the candidates of
the frame that the step floor removed in the marker's row and in the rows
since the frame's previous row marker was offered, saturated at 2,047, and
bits 15:11 are zero. Two kinds of removals are never reported: those after
the frame's last row marker, and those of a row marker that the full FIFO
refused, which loses its count (the frame-end marker's lost-marker bit is
set as before). The specification gives the rules (Removed count). Every
other field, and the ports and their timing, are the same in all three
releases.

A record moves at a ``clk_fab`` edge where ``rec_valid`` and ``rec_ready``
are both high. While ``rec_valid`` is high and ``rec_ready`` low,
``rec_valid`` and ``rec_data`` hold. The one exception is a reset, below,
which can withdraw an offered record. Records come out in the order in which
the contour writer wrote them, each exactly once.

The port moves one record in every ``clk_fab`` cycle in which ``rec_ready``
is high and records are waiting, at every ratio of the two clocks.
``rec_ready`` may stay high with no record offered. A record written into
an empty FIFO is offered at most one ``clk_pix`` cycle plus six ``clk_fab``
cycles after its write. This bound and the reset bounds below are given in
time for each release in Record FIFO and BIST access, Bounds by release.

Write side
~~~~~~~~~~

The contour writer writes through these signals on ``clk_pix``:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - signal
     - dir
     - function
   * - ``write``, ``wdata[63:0]``
     - in
     - a record is written at the edge where ``write`` and ``ready`` are
       high and ``free`` is not zero; any other ``write`` is ignored
   * - ``ready``
     - out
     - from a register; high only while both sides of the FIFO are out of
       reset and running, within the bounds of the Resets section
   * - ``free[9:0]``
     - out
     - from a register; free entries (0 to 512), counting every write
       accepted before the current cycle; it may lag the reads but never
       overstates; zero while ``ready`` is low and in the first cycle that
       ``ready`` is high

The contour writer uses ``free`` for its drop rules. It writes a record only
with three or more entries free, a row marker with two and the frame-end
marker with one.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes through
its own reset synchronizer, which asserts at once and releases on the second
edge of its own clock after the pin is released. A reset of either domain
resets the record FIFO as one unit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect at the record port and the FIFO
   * - ``rst_pix_n`` alone
     - ``ready`` and ``free`` fall to zero at once. ``rec_valid`` falls at
       most four ``clk_fab`` cycles after the synchronized reset falls, on a
       ``clk_fab`` edge, and stays low; an offered record is withdrawn. All
       records in the FIFO are lost. Both sides start again from an empty
       FIFO after the release.
   * - ``rst_fab_n`` alone
     - ``rec_valid`` falls at once and stays low. ``ready`` and ``free``
       fall to zero at most four ``clk_pix`` cycles after the synchronized
       reset falls, on a ``clk_pix`` edge. All records in the FIFO and in the
       port registers are lost, and the FIFO starts again empty.
   * - both
     - as each alone; the FIFO is empty after the later release
   * - pass-through
     - not affected by either reset

While either side is in reset, ``rec_valid`` stays low and ``ready`` is low.
A write while ``ready`` is low is not accepted, and ``rec_ready`` has no
effect while ``rec_valid`` is low. So in the first cycle after a reset ends
no transfer takes place on either side. The contour writer drops and counts
the records that it cannot write, and records resume at its next frame
start.

After the later of the two synchronized releases, ``ready`` rises within 10
``clk_pix`` plus 10 ``clk_fab`` cycles, and from then on the read side takes
records. ``free`` reads 512 from the second cycle with ``ready`` high.

A frame is delivered clean when ``ready`` is high at the moment its frame
start reaches the contour writer's decision, 40 ``clk_pix`` cycles after the
port word of pair 3 of the frame's row 6, so at least 6,187 ``clk_pix``
cycles after its frame-start word. A frame whose frame-start word comes
after both pins have been released, even the first word that the block
takes, is therefore delivered clean at the rated clocks, since 10 ``clk_fab``
cycles are far shorter than 6,000 ``clk_pix`` cycles.

The FIFO needs no more than the following reset lengths, with both clocks
running throughout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - minimum pin low time
   * - ``rst_pix_n`` alone
     - one ``clk_pix`` cycle
   * - ``rst_fab_n`` alone
     - one ``clk_fab`` cycle
   * - both together
     - one cycle of each clock, in any overlap
   * - power-up
     - both pins low together, one cycle of each clock

These are short because each side holds its stopped phase until the other
side has seen it (see Record FIFO and BIST access, Reset scheme). Every other
unit takes its domain's synchronized reset asynchronously and clears its
valid bits and control state at once, while the synchronizer holds that
reset for two more edges of its clock after the pin rises. So these lengths
are also the block's minimum reset lengths.

Test mode and scan
~~~~~~~~~~~~~~~~~~

In ``test_mode`` both resets come straight from their pins, with no
synchronizer. A pin then resets and releases its domain's registers directly,
so in test the pins must change only while the clocks are held. The FIFO's
reset sequence still runs when the pins are released with the clocks running.
Scan shift leaves arbitrary state in the FIFO, so both resets must be
asserted together after a scan test before the record port is used.

``cg_test`` (``test_mode`` or ``scan_enable``) forces every clock gate of the
FIFO open, so every register shifts and captures. In functional mode the
gates open only for the registers that load.

The BIST unit's reset is taken from the reset pins. Outside ``test_mode``
it is released, through a two-flop synchronizer on ``clk_pix``, only while
both pins are low. In ``test_mode`` it follows ``rst_pix_n``, like the pixel
domain, so that its registers take part in scan.

``test_mode`` may change only while both reset pins are low. A change
switches every reset between its pin and its synchronizer and the BIST unit's
reset between its two sources. With a pin released, that switch can pulse a
domain's reset or release the BIST unit's reset past its synchronizer. With
both pins low every domain stays in reset across the change. The BIST unit then enters reset when ``test_mode`` rises and leaves
it on the second ``clk_pix`` edge after ``test_mode`` falls, so the wait
before ``bist_enable`` counts from the later of the pins' fall and the fall
of ``test_mode``.

BIST port
---------

The BIST port reaches port A of every macro through the macros' BIST pins.
All its signals are on ``clk_pix``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - function
   * - ``bist_enable``
     - in
     - puts all twelve macros into BIST mode (only while both resets are
       asserted)
   * - ``bist_select[3:0]``
     - in
     - macro: 0 to 6 LS0 to LS6, 7 GRID, 8 LINK0, 9 LINK1, 10 FIFO0,
       11 FIFO1; 12 to 15 select nothing
   * - ``bist_addr[9:0]``
     - in
     - word address; FIFO0 and FIFO1 use bits 8:0, LINK0 and LINK1 bits 7:0
   * - ``bist_wdata[31:0]``
     - in
     - write data
   * - ``bist_write``, ``bist_read``
     - in
     - one request per cycle; both together is a write-through, which writes
       and returns the written word
   * - ``bist_rdata[31:0]``
     - out
     - from a register; the word of the last read, zero after reset

BIST works only while both reset pins are low. The sequence is:

#. Assert both reset pins and keep the clocks running.
#. Raise ``bist_enable`` at least four ``clk_pix`` cycles after the later pin
   fell.
#. Make requests from the cycle after ``bist_enable`` rose. A request counts
   when ``bist_enable`` is high in its own cycle and in the cycle before.
#. Lower ``bist_enable`` at least one cycle after the last request, and keep
   every request low from then on.
#. Release the resets at least six cycles after ``bist_enable`` fell.

A write presented in cycle n (``bist_write`` high before the edge that ends
it) is done at the end of cycle n + 2. A read in cycle n reads the word at the
end of cycle n + 2, and its data is on ``bist_rdata`` from cycle n + 5 to the
next read's data. A read of an address in a cycle after a write of that
address returns the new word. Requests are pipelined, one per cycle.

The BIST enable of the macros is registered. It changes only after a cycle
without a macro access, and no access takes place in the cycle after the
change, as the macros require. Requests that fall into those idle cycles are
dropped. Requests with ``bist_enable`` low, or with ``bist_select`` above 11,
are ignored.

When either reset pin is released, the BIST registers are reset at once.
The BIST enable of the macros falls two ``clk_pix`` edges before the pixel
domain leaves reset, and requests made while a reset pin is high are ignored:
no macro is enabled or accessed and ``bist_rdata`` reads zero. A request still
in the pipeline when a pin rises is lost, and a write in it may leave its word
undefined. The sequence above avoids this. The grid table is undefined after
BIST until the next grid packet.

Port B of FIFO0 and FIFO1 has no BIST path; the functional test that reads
all 512 FIFO addresses through the record port covers it.
