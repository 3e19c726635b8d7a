Trial netlist through placement
===============================

The first full-size run of the whole block: every unit at full size, two
moment lanes, all twelve macros. It was made from commit 4a0c8d3 with
``make place check-floorplan`` at four threads, and the early sign-off run
on the placed DEF.

Synthesis
---------

The flat synthesis gives 116,373 cells (12 of them macros) and 22,302 flops,
with 2.03 mm2 of standard cells and 1.52 mm2 of macros. Its estimate of the
shortest period is 8.12 ns against 8.928 ns, set by the SRAM reads into
their registers. The cells by unit, from a second synthesis that keeps the
units as modules:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
   * - front (input, line store, window, gradient)
     - 9,016
     - 3,119
     - 209,637
   * - moment lane and solver, each of two
     - 28,030
     - 2,349
     - 366,947
   * - correction and grid window
     - 28,179
     - 3,370
     - 408,832
   * - contour writer with record queue
     - 20,784
     - 9,258
     - 578,527
   * - record FIFO
     - 1,065
     - 507
     - 30,047
   * - BIST access
     - 658
     - 144
     - 13,249
   * - pass-through
     - 290
     - 290
     - 14,207
   * - top level (tag delay lines, reset synchronizers)
     - 1,229
     - 916
     - 47,193

The cell count is near the planned 100,000 with two lanes, so
``MOMENT_LANES`` stays at 2. The cell area is 10% above the plan's 2.1 mm2
once every flop is a scan flop, which is why the outline grew.

Floorplan and placement
-----------------------

The outline is sized from the netlist's cell area with scan flops, at 63%
of the free core area (core less macros with their halos, less the
pass-through corridor):

.. code-block:: text

   die 1932.00 x 2899.26 um, height/width 1.5007
   utilization at the floorplan 0.6318 (2349385 um2 of cells, 3718368 um2 of free rows)
   corridor 64.26 um tall, 290 registers and 336 repeaters in its group
   scan chains: [1462 x 13, 1462, 1456, 378] flops
   PASS

After placement and repair, with ideal clocks:

.. code-block:: text

   clk_pix: worst slack 0.697 ns, TNS 0.000 ns, 0 failing endpoints of 45226
   clk_fab: worst slack 2.768 ns, TNS 0.000 ns, 0 failing endpoints of 835
   link loop: worst slack 2.523 ns into 322 window pins
   LS0   A_CLK slack 0.699 ns to u_front.u_line_store.u_ls0.rdata[25]
   GRID  A_CLK slack 0.700 ns to u_correct.u_grid.u_grid_sram.rdata[27]
   LINK0 A_CLK slack 2.248 ns to u_contour.u_link0.rdata[21]

The link loop starts at the writer's slot counter and ends in the link
window's entries; it has no exception. The tightest paths are the seven
line-store reads and the grid read into their registers, at 0.70 ns of
slack with ideal clocks. The clock tree must not clock those macros later
than their read registers.

Global routing at the end of placement leaves 3 tracks of overflow, on
Metal2 and Metal4 at the record port's pins on the east edge (the tightest
area reaches 111% of what detailed routing can fill; 0.2% of the die is
above 100%). An earlier layout with 60 um LINK and FIFO channels put the
LINK channel's mouth at 139% of capacity; the channels shared by the facing
pairs are now 120 um with a soft blockage.

The early sign-off run on the placed DEF passes its lock, sdc (23 items),
constrained (19) and exceptions (3) checks. Equivalence of the placed
netlist with the RTL, with ``scan_enable`` held at 0, runs in CI.

Not checked here
----------------

Clock trees, hold, routing, parasitics, power and IR drop come with the
first full pass. The IR strap plan rests on a hand estimate of 110 mW.
