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
block's own drop. The block draws 83.1 mW on the bench's ``workload`` run at
the typical corner, and its own static drop from these landing points is
0.21% on VDD and 0.12% on VSS (whole sign-off run 05 in the run records).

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

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/zel/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``zel.gds``
     - the layout, with the kit's cells and the twelve SRAMs merged in
   * - ``zel.lef``
     - abstract: outline, pins, and each layer that the block uses closed
       over the die apart from its pins; TopMetal2 is free
   * - ``zel_slow.lib``, ``zel_fast.lib``
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, each written in a session that read only that corner's
       libraries, from the extracted wires and the built clock tree
   * - ``zel_final.v``, ``zel_final_pg.v``
     - the routed netlist, without and with supply connections
   * - ``zel.spef``
     - parasitics of the routed block from the kit's extraction rules
   * - ``zel_func.sdc``, ``zel_shift.sdc``
     - the block's constraints in the functional and scan shift modes

The timing models are of the functional mode: ``scan_enable`` and
``test_mode`` are held at 0, so they carry no arc for the scan ports. They
leave out the block's port drivers, derates and clock uncertainty, which
the chip's own constraints bring, and the bounds on the two resets and the
FIFO crossing, which are inside the block. The chip's clock tree must allow
for the block's own clock latency, which the models give as the shortest
and longest tree paths at each clock port (the mean ``clk_pix`` arrival at
the registers is 1.96 ns at the slow corner in run 05).
