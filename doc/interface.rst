Ravello-ZEL interface
=====================

The block has two clocks, two resets and five port groups, the same in
every release. Release 1.2 adds the register ``step_min``, and release 1.3,
with release 1.2's register map, reports in the row marker the candidates
that it removes. Releases 2.0 to 2.2 run ``clk_pix`` at 125 MHz, and
releases 2.1 and 2.2 give no markers to a frame without slots (Pixel stream,
Malformed input). Every port is registered inside the block, apart from the
clocks, the resets and the two static test controls. This chapter fixes what can be seen at the ports. The
data path behind them is in the specification (:doc:`specification`).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - period in ``func``
     - period in ``shift``
   * - ``clk_pix``
     - pixel stream, data path, pass-through, BIST port, FIFO write side
     - 8.000 ns (125 MHz) in releases 2.0 to 2.2, 8.928 ns (112 MHz) in release 1.3
     - 40 ns
   * - ``clk_fab``
     - record port and the FIFO's read side
     - 13.333 ns (75 MHz)
     - 40 ns

The two clocks are asynchronous. Only the record FIFO's Gray pointers and
the reset hand-shake cross between them, through two-flop synchronizers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 12 42

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_pix``, ``clk_fab``
     - in
     - 1 each
     -
     - clocks
   * - ``rst_pix_n``, ``rst_fab_n``
     - in
     - 1 each
     - async
     - resets, active low (see Resets)
   * - ``pix_valid``
     - in
     - 1
     - ``clk_pix``
     - a pixel word or a packet word is present
   * - ``pix_frame_start``
     - in
     - 1
     - ``clk_pix``
     - with ``pix_row_start``: first word of a frame; alone: first word of a
       configuration packet
   * - ``pix_row_start``
     - in
     - 1
     - ``clk_pix``
     - first word of a row
   * - ``pix_data``
     - in
     - 24
     - ``clk_pix``
     - pixel 2j in bits 11:0, pixel 2j+1 in bits 23:12, or a packet word
   * - ``pass_in_data``, ``pass_in_byte_enable``, ``pass_in_valid``
     - in
     - 128, 16, 1
     - ``clk_pix``
     - frame-store write bus from the pixel packer
   * - ``pass_out_data``, ``pass_out_byte_enable``, ``pass_out_valid``
     - out
     - 128, 16, 1
     - ``clk_pix``
     - the same bus, two cycles later, to the DDR controller
   * - ``rec_valid``
     - out
     - 1
     - ``clk_fab``
     - a record is offered
   * - ``rec_ready``
     - in
     - 1
     - ``clk_fab``
     - the fabric takes the record
   * - ``rec_data``
     - out
     - 64
     - ``clk_fab``
     - the record (see the specification, Record format); the row
       marker's bits 15:0 are zero in releases 1.1 and 1.2, and in release
       1.3 bits 10:0 carry the removed count and bits 15:11 are zero (see
       Record port)
   * - ``scan_enable``
     - in
     - 1
     - both
     - scan shift; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - clock gates forced on, resets straight from their pins; 0 in
       functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - both
     - scan chains 0 to 15; chain 15 holds the ``clk_fab`` flops
   * - ``bist_enable``, ``bist_select``, ``bist_addr``, ``bist_wdata``,
       ``bist_write``, ``bist_read``
     - in
     - 1, 4, 10, 32, 1, 1
     - ``clk_pix``
     - SRAM BIST requests (see BIST port)
   * - ``bist_rdata``
     - out
     - 32
     - ``clk_pix``
     - SRAM BIST read data

Port timing
~~~~~~~~~~~

The neighbours' budgets count from the mean clock arrival at the block's
registers. Inputs of the pixel stream may arrive up to 40% of the
``clk_pix`` period after the edge, pass-through inputs up to 45%, and the
record port's inputs up to 50% of the ``clk_fab`` period. Pass-through
outputs leave 45% of the period to the DDR controller, record outputs 50%.
The BIST and scan ports have 40%. Minimum delays are zero. Each data input is
driven by ``sg13g2_buf_4`` and each clock by ``sg13g2_buf_8``. Each output
drives 20 fF.

Pass-through
------------

``pass_out_data``, ``pass_out_byte_enable`` and ``pass_out_valid`` in cycle
t equal ``pass_in_data``, ``pass_in_byte_enable`` and ``pass_in_valid`` in
cycle t-2 of ``clk_pix``. Both register stages have no reset and no clock
gate. A reset of either domain never changes the bus, so no frame-store write
is lost while the locator is reset. The outputs are defined two ``clk_pix``
cycles after the clock starts.

.. include:: spec/if_pixel.rst

.. include:: spec/if_record.rst
