First routing, and the clock tree rebuilt
=========================================

The full-size block was taken from placement through clock trees, timing
repair at the slow and fast corners in both modes, global and detailed
routing, antenna repair, fill and the GDS merge. Two trees were compared.
The second is in the flow from commit 3f74a29; its run was made with
``make final gds`` at four threads on the frozen RTL (4a9ef5f).

The first tree
--------------

With a buffer distance of 160 um the tree builder chained one buffer a
level from the clock pin on the north edge towards the south corners, and
padded every nearer branch to match. For the 21,948 sinks of clk_pix it
made 8,664 clock buffers in 54 levels.

Registers saw 5.6 to 5.8 ns of latency at the slow corner. With 5% derates
on that length the timer put registers 1 ns apart, 17,712 hold buffers went
in, and hold into the SRAMs failed by up to 1.15 ns on extracted wires: the
SRAMs hold their write data for up to 0.84 ns at the slow corner, and their
clock came 0.8 ns after the launching register. Dropping the weakest
buffers from the builder's list halved the depth (28 levels, 4.1 ns). That
layout passed the sign-off timing and layout checks with 0.41 ns of setup
slack, but kept 11,860 hold buffers.

The cause was the buffer distance itself. The fix drops it, prices and
routes the tree on Metal3 to Metal5, and asks the builder for the SRAM
clock pins 0.6 ns ahead of the registers and the pass-through registers,
the farthest sinks, 0.2 ns ahead.

.. list-table::
   :header-rows: 1

   * - figure
     - 160 um distance
     - buffer list trimmed
     - no distance, SRAM clocks ahead
   * - clk_pix buffers, levels
     - 8,664, 54
     - about 5,400 tree cells, 28
     - 4,566, 13
   * - register latency, slow corner
     - 5.6 to 5.8 ns
     - 4.1 ns
     - 1.96 ns (sign-off mean)
   * - hold buffers
     - 17,712
     - 11,860
     - about 10,500
   * - SRAM clock against read registers
     - 0 to 0.27 ns later
     - up to 0.09 ns later
     - 0.45 to 0.7 ns earlier
   * - routed setup slack, slow corner
     - +0.17 ns
     - +0.41 ns (sign-off)
     - +0.90 ns (sign-off)

Routed result
-------------

.. code-block:: text

   func_slow  clk_pix setup WNS   0.945 ns   hold WNS 0.222 ns
   func_slow  clk_fab setup WNS   1.314 ns   hold WNS 0.381 ns
   func_fast  clk_pix setup WNS   3.358 ns   hold WNS 0.109 ns
   func_fast  clk_fab setup WNS   4.169 ns   hold WNS 0.131 ns
   signal wire length 8428458 um
   router violations: 0
   antenna violations: 0
   Design area 4126446 um^2 75% utilization.

Global routing ends with 153 tracks over the adjusted capacity on 143
gcell edges, all with free tracks left; the tightest area reaches 110% of
what detailed routing fills, and detailed routing closes with no violation.
The netlist holds 146,291 cells besides fill: 22,302 scan flops, 238 clock
gates, 4,669 clock tree cells and about 10,500 hold buffers.

The sign-off command's timing checks on this layout
(``--only slack,electrical,clocks``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 293 s
   PASS  slack        39 of 39 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 517 s
   figures: period_ns=8.928 setup_slack_ns=0.90158 hold_slack_ns=0.10894

Its clock figures: latency 1.96 ns (clk_pix, slow), skew 0.51 ns, clock
slew 135 ps, port skew 0.34 ns against 0.5 ns. Its layout checks
(``--only placement,macros,grid,routing,antenna``):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  routing      6 of 6 items passed, 904 s
   PASS  macros       15 of 15 items passed, 904 s
   figures: die_area_um2=5.6028e+06 core_area_um2=5.5292e+06 cell_area_um2=2.6047e+06

A clean checkout's CI run rebuilt the same layout (the same area and slack
to the last digit) and proved the routed netlist equal to the RTL, with
``scan_enable`` held at 0 and the twelve macros compared at their pins; the
whole CI run took 17 minutes.

Not run here
------------

The whole sign-off run (DRC and LVS on the GDS, the command's own
equivalence and RTL match of the routed netlist, gate-level simulation,
power and IR drop, crossings on the routed netlist) has not been made on
this layout. The hold buffer count
is still high; most near-zero hold endpoints are scan hops between record
queue entries.
