Integration notes
=================

These notes are for the chip's integration of the ``zel`` block. The ports
and their behaviour are in :doc:`interface`; the physical plan is in
:doc:`floorplan`.

Placement and pins
------------------

The block is a rectangle of about 1,932 x 2,899 um, with its long edges on
the west and east. It sits between the sensor interface on the west and the
frame store on the east.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, mid-height
     - ``pix_*``
   * - west, south end
     - ``pass_in_*``
   * - east, south end
     - ``pass_out_*``
   * - east, at the FIFO channel
     - ``rec_*``
   * - north, middle
     - ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``, ``bist_*``

Signal pins and wires stay on Metal1 to Metal5. TopMetal2 is left to the
chip over the whole block.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run
north to south. The chip's TopMetal2 straps must land on them at least every
150 um along each strap. The block's own static IR budget counts from those
landing points, so the chip's share of the 3% limit is what remains after the
block's own drop. The estimate of the block's power is about 110 mW at the
typical corner (see the floorplan notes); the sign-off IR run with these
sources is still open.

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's
registers. The pixel stream may arrive up to 40% of the ``clk_pix`` period
after the edge, the pass-through inputs up to 45%. The pass-through outputs
leave 45% of the period to the DDR controller. The record port's inputs and
outputs have 50% of the ``clk_fab`` period. The two clocks are
asynchronous, and only the record FIFO crosses between them.

The pass-through has exactly two ``clk_pix`` cycles of latency and no reset,
so the pixel packer and the DDR controller budget two cycles for it whatever
the locator's state.

Resets and bring-up
-------------------

Both resets must be asserted together at power-up, with both clocks
running, for the lengths that the interface notes give. Configuration
packets, including the grid table, must be sent before the first frame: the
grid SRAM holds no defined offsets after power-up or after BIST.
