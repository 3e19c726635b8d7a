Pixel stream
------------

The sensor interface sends two 12-bit pixels per ``clk_pix`` cycle, with no
backpressure. A word is present when ``pix_valid`` is high. The markers
``pix_frame_start`` and ``pix_row_start`` qualify the word that they come
with, and are ignored while ``pix_valid`` is low.

.. list-table:: Word kinds
   :header-rows: 1
   :widths: 14 14 14 58

   * - ``pix_valid``
     - ``pix_frame_start``
     - ``pix_row_start``
     - word
   * - 1
     - 1
     - 1
     - pair 0 of row 0 of a frame
   * - 1
     - 0
     - 1
     - pair 0 of any later row
   * - 1
     - 1
     - 0
     - header of a configuration packet
   * - 1
     - 0
     - 0
     - next pair of the row, or next payload word of the packet
   * - 0
     - x
     - x
     - no word

Rows and frames
~~~~~~~~~~~~~~~

A row is 1,024 words on consecutive cycles. Word j carries pixel 2j in
``pix_data[11:0]`` and pixel 2j+1 in ``pix_data[23:12]``. A frame is 1,536
rows of 2,048 pixels. The nominal row period is 1,216 cycles, 1,024 active
and 192 of horizontal blanking. The specification's minimum horizontal
blanking is 192 cycles. The front itself accepts a row start in the cycle
after the last pair of the previous row, so the minimum is set by the
later units.

A frame begins with its frame-start word and ends after its 1,536th row.
Words of rows that arrive after that, or while no frame has begun, are
ignored. So after a reset of ``clk_pix`` in mid-frame the block waits for the
next frame start, and the rows in between, which carry ``pix_row_start``
alone, are neither pixels nor packets.

The port takes no word while the pixel domain is in reset. The reset
synchronizer releases on the second rising edge of ``clk_pix`` after
``rst_pix_n`` rises, so the first word that is taken is the one sampled on
the third edge. A word presented earlier is ignored like a word during
reset, and a packet whose header is ignored is ignored whole.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Packets are sent outside active rows: in vertical blanking, or before the
first frame after a reset. A packet is a header word followed by its payload
words on consecutive valid cycles without markers. Its first word is the only
word that has ``pix_frame_start`` without ``pix_row_start``, so a packet can
never be mistaken for a row, also after a reset in mid-frame.

.. list-table:: Packet header
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 23:20
     - type: 1 for registers, 2 for grid nodes, others are ignored
   * - 19:10
     - first address: a register number or a grid node address
   * - 9:0
     - count of registers or grid nodes, 0 to 1,023

A register packet has one payload word per register, and writes the
registers from the first address upwards. Release 1.1 takes addresses 0 to
4 and later releases addresses 0 to 5 (see Registers). Higher addresses are
skipped without effect.

A grid packet has two payload words per node, first the x offset and then
the y offset, and writes the nodes from the first address upwards. Node
(i, j) of the 33 x 25 grid is at address 33 j + i.

Addresses count upward from the first address and do not wrap at 1,023, so
registers above 5 (above 4 in release 1.1) and nodes above 824 are skipped.

.. list-table:: Payload words
   :header-rows: 1
   :widths: 22 10 30 38

   * - word
     - bits
     - field
     - format
   * - register, ``threshold``
     - 15:0
     - value
     - U16.0, gradient magnitude
   * - register, ``x0`` to ``y1``
     - 10:0
     - value
     - U11.0, pixel column or row; bits 15:11 are ignored
   * - register, ``step_min``
     - 9:0
     - value
     - U10.0, step height in units of 4 grey levels; bits 15:10 are ignored
   * - grid node, first word
     - 15:0
     - x offset
     - Q6.10, pixels (-32 to 31 1023/1024)
   * - grid node, second word
     - 15:0
     - y offset
     - Q6.10, pixels
   * - every payload word
     - 23:16
     - none
     - ignored

After the second word of a node, the node is written into the GRID memory at
its address as ``{y offset, x offset}``. Addresses above 824 are skipped
without a write. Grid nodes are written at once, not at the next frame
start. A grid packet must therefore not arrive before the previous frame's
last slot has passed the correction unit, or that frame's last positions are
corrected with new nodes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 10 13 46

   * - address
     - register
     - bits
     - reset
     - releases
     - function
   * - 0
     - ``threshold``
     - 16
     - 0
     - 1.1 to 1.3
     - lowest gradient magnitude of a candidate
   * - 1
     - ``x0``
     - 11
     - 0
     - 1.1 to 1.3
     - first column of the region of interest
   * - 2
     - ``x1``
     - 11
     - 2,047
     - 1.1 to 1.3
     - last column of the region of interest
   * - 3
     - ``y0``
     - 11
     - 0
     - 1.1 to 1.3
     - first row of the region of interest
   * - 4
     - ``y1``
     - 11
     - 1,535
     - 1.1 to 1.3
     - last row of the region of interest
   * - 5
     - ``step_min``
     - 10
     - 0
     - 1.2, 1.3
     - lowest step height of a candidate, in the record's step units (see
       the specification, Step-height floor); release 1.1 skips this
       address

The reset values let the whole image and every candidate through. A packet writes the pending
copy of a register. Every frame-start word copies all pending registers into
the shadow registers, and the frame is processed with the shadow values,
also when a packet cuts it and the next frame-start word follows the packet
at once. A reset of ``clk_pix`` sets the pending and shadow registers to their reset
values. The GRID memory is not reset, and its content is undefined after
BIST until the next grid packet.

Malformed input
~~~~~~~~~~~~~~~

A row is cut when its 1,024 words do not arrive on consecutive cycles, that
is when ``pix_valid`` is low or a marker arrives before the row's last pair.
The outcome of each case is fixed:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - input
     - outcome
   * - row cut by a gap in ``pix_valid``
     - the frame ends short in that cycle; rows until the next frame start
       are ignored
   * - row start in mid-row
     - the frame ends short; the row start is ignored, like the rows after it
   * - frame start in mid-row
     - the frame ends short and a new frame begins with this word
   * - packet header in mid-row
     - the frame ends short and the packet is accepted
   * - frame start or packet header between rows, before the 1,536th row
     - the frame ends short; the word is then taken as usual
   * - frame that ends, by any of the cases above, before pair 3 of its
       row 6 has been taken
     - the frame presents no slot and is dropped whole: no records, no row
       or frame-end marker; its frame-start word has copied the pending
       registers into the shadow registers as usual
   * - row longer than 1,024 words
     - the words after the 1,024th are ignored
   * - plain word outside a row or packet
     - ignored
   * - packet cut short by a gap or a marker
     - the payload words received so far have taken effect, a grid node
       whose second word is missing is not written, and the marker is taken
       as usual
   * - packet longer than its count
     - the words after the count are ignored
   * - unknown packet type, or a count of 0
     - the header and its payload are ignored

A frame that ends short has ``frame_short`` set in its frame-end tag. The
centre rows whose slots had been presented before the cut keep all of their
slots, from k = 1 to 1,022, so every row in the tag stream has both
``row_first`` and ``row_last``. The slots that would need pixels of the cut
row that never arrived have no candidates.

A frame presents its first slot once pair 3 of its row 6 has been taken,
and only a frame with slots has markers. So frame starts at any spacing, a
sensor that restarts a frame within its first six rows and runs of one-word
frames leave no trace in the records, and the frames with slots that follow
them come out as they would without them. Releases 1.0 to 2.0 presented markers
of some frames without slots, and a run of such frames could overrun the
contour writer's event queue there; releases 2.1 and 2.2 have the rule above.
