Release 1.0: where the area and power go, and the recovery plan
================================================================

Release 1.0 is signed off at every target, but it holds 142,061 placed cells of 2.589 mm2
against the specification's estimate of about 1.8 mm2 of cells, and a die of 5.603 mm2 against
about 4.5 mm2 as placed. This record takes its routed netlist (run 10, layout of 7c2095d,
rebuilt byte for byte here) apart by unit and by cell class, with the power of the ``workload``
run, and sets out what release 1.1 changes and why, before the runs that test it.

The figures come from ``scripts/area_power.py`` on the routed netlist, with the cell areas of the
kit's Liberty files and the instance table of a sign-off power run on that layout
(``--only power``: 86.152 mW at the typical corner, as in run 10). Registers and macros carry
their unit's path. Logic, buffers and the clock tree have generated names in the flat netlist, so
each is counted in the unit that most of its loads belong to, followed forward to the first
register, macro or port. The synthesis columns come from the units build, which keeps each unit
a module.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis cells
     - synthesis um2
     - routed cells
     - routed um2
     - power mW
   * - front (input, line store, window, gradient)
     - 8,968
     - 209,788
     - 11,957
     - 280,795
     - 19.57
   * - moment lane and solver, lane 0
     - 28,625
     - 371,897
     - 30,262
     - 421,066
     - 3.61
   * - moment lane and solver, lane 1
     - 28,517
     - 371,439
     - 29,298
     - 411,759
     - 3.32
   * - correction with the grid window
     - 28,144
     - 408,475
     - 32,490
     - 489,279
     - 3.46
   * - contour writer without the queue
     - 20,729 with the queue
     - 575,116 with the queue
     - 13,697
     - 192,936
     - 4.97
   * - record queue
     -
     -
     - 16,329
     - 605,000
     - 2.91
   * - record FIFO
     - 1,057
     - 30,101
     - 2,518
     - 54,950
     - 2.14
   * - BIST
     - 657
     - 13,436
     - 1,043
     - 18,032
     - 1.07
   * - pass-through
     - 290
     - 14,207
     - 1,191
     - 31,173
     - 7.51
   * - top level (tag delay lines, reset synchronizers)
     - 1,228
     - 47,167
     - 3,276
     - 83,656
     - 7.37
   * - standard cells
     - 118,215
     - 2,041,626
     - 142,061
     - 2,588,647
     - 55.94
   * - twelve macros
     - 12
     - 1,521,739
     - 12
     - 1,521,739
     - 30.21

The synthesis figures count plain flops (49.0 um2). Scan insertion takes every flop to
``sg13g2_sdfrbpq_1`` (63.5 um2), which is 324,000 um2 of the difference; the rest is repair,
the clock trees, hold buffers and ties.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - power mW
   * - scan flops
     - 22,302
     - 1,417,173
     - 30.57
   * - clock gates
     - 238
     - 7,341
     - 0.45
   * - combinational logic
     - 88,268
     - 869,853
     - 2.83
   * - clock tree buffers
     - 5,113
     - 94,082
     - 17.01
   * - hold buffers
     - 4,452
     - 38,594
     - 0.61
   * - other repair buffers
     - 19,772
     - 144,463
     - 1.21
   * - port and corridor buffers
     - 786
     - 8,945
     - 3.26
   * - ties
     - 1,127
     - 8,179
     - 0.00
   * - macros
     - 12
     - 1,521,739
     - 30.21

The flops are 55% of the standard-cell area and, with the clock trees and the macros, 90% of the
power. The record queue's 8,064 entry flops are 36% of all flops but take 0.3 mW, since every
entry sits behind its own clock gate. The flops that switch every cycle take the power: the
window (1,404 flops, 5.6 mW), the tag delay lines (912 flops, 4.2 mW), the pass-through (290
flops, 3.5 mW) and the gradient.

Repair buffers
--------------

Followed back to the cell that drives their tree, the 19,772 repair buffers split as follows.

- 6,968 behind logic, mostly nets that reach more loads than the kit's fanout limit of 8.
- 4,225 in the ``scan_enable`` tree, which reaches all 22,302 flops; 2,800 is the least that
  the fanout limit allows.
- 3,653 behind tie cells. The flops without a reset have their reset pin tied high: 20,557
  pins hang on the netlist's one ``sg13g2_tiehi``. Timing-driven global placement buffered that
  net like any other before the tie repair ran, so 1,127 ties feed 3,653 buffers and inverters.
  The fanout limit asks for 2,570 ties and no buffer.
- The rest behind registers with wide fanout (the BIST write data, 578; the grid window's nodes,
  553; the line store's input pairs, 293).

Hold buffers
------------

The 4,452 hold buffers form 2,833 chains. Sorted by the pin that each chain drives:

.. list-table::
   :header-rows: 1

   * - driven pin
     - chains
     - largest groups
   * - register data (D)
     - 1,303
     - FIFO read data into ``u_fifo.u_read.held_data`` (165), pass-through first stage from its
       ports (145), register-to-register pipeline copies in the correction (``s1_xs`` to
       ``s2_xs`` and alike, about 400)
   * - scan data (SCD)
     - 1,223
     - 693 hops from one record-queue entry to another
   * - SRAM inputs
     - 92
     - LINK and FIFO write data
   * - other
     - 215
     - port buffers and logic

The largest single class is the scan hop between queue entries. Each entry has its own clock
gate, whose 63 flops hang on up to eight leaf nets, and the entries' flops are interleaved in
placement. The scan order takes the flops of one leaf net together, but then moves to the next
leaf net found along the chain's course, whatever its clock arrival. A hop to a leaf that is
clocked later than its own needs a buffer at the fast corner. The SRAM clock lead is not the cause: run 09 (exp2) without
the leads kept the same hold slack.

Clock power
-----------

The clock network rose from 15.21 mW (run 06, layout of db16b3b, rebuilt here and run through the
same power check, 82.92 mW in all) to 17.46 mW in run 10. The difference lies in the upper levels
of the ``clk_pix`` tree:

.. list-table::
   :header-rows: 1

   * - ``clk_pix`` tree level
     - run 06 buffers
     - run 06 mW
     - run 10 buffers
     - run 10 mW
   * - trunk
     - 70
     - 1.67
     - 135
     - 2.45
   * - branches
     - 126
     - 1.90
     - 174
     - 2.97
   * - free leaves
     - 510
     - 6.00
     - 609
     - 5.93
   * - behind clock gates
     - 3,925
     - 4.66
     - 4,147
     - 4.89

The ``clk_fab`` tree adds 0.23 mW (the record port's own lead, run 09). The clock wire is about
the same, 1.065 m in run 06 and 1.051 m in run 10. The trunk and branch buffers doubled, and more
of them are ``sg13g2_buf_16``. Between the two runs the tree builder started to see the slow RC
corner's wire capacitance (12% above nominal) at placement, and the pass-through and record port
registers got their clock leads. The release 1.1 runs test which of these added the buffers.

What does not move
------------------

- The record queue stays at two banks of 64 entries of plain flops behind a clock gate each.
  The specification requires full scan, so its flops stay scan flops, and latches were not
  taken: the structure check bars them, and a full bank is written and read at the same entry in
  one cycle, which a transparent latch would pass through.
- The twelve macros, the moment lanes' widths and rounding, the solver's pipeline and the
  latencies stay. Merging the solver's CORDIC and divider stages would save about 1,100 flops,
  but the lane latency of 24 cycles is part of the model.
- ``set_opt_config -spend_slack 1`` at placement gave no area (4,047,950 um2 with macros after
  the tree, against 4,045,451 without) and cost 0.29 ns of setup, so it is not used.

The plan
--------

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
     - why the function stays
   * - registers that hold a constant or a copy of another register are not written (one bit of
       every queue entry, 108 window bits, copied bits of the correction's pipeline, constant
       bits of the solver's products and others)
     - about 700 flops, 70,000 um2 at synthesis (a trial synthesis that merged them)
     - each bit is constant from reset on, or equal to another register, by the ranges of the
       specification or by the logic; the bench compares every word with the model
   * - the tag delay lines carry only what cannot be rebuilt at their end
     - about 600 flops, 40,000 um2, 3 mW
     - each consumer reads the same tag fields in the same cycles
   * - synthesis for area on the paths with slack (the area goal in place of the speed goal)
     - 48,000 um2 at synthesis, 18,000 um2 after the tree
     - same RTL; the equivalence proof covers it. It spends about 0.18 ns of setup at the tree
   * - one tie for each eight constant pins, placed at its loads, in place of buffered tie nets
     - about 2,000 cells, 15,000 um2
     - the same constants reach the same pins
   * - behind a clock gate, the scan order takes the gate's leaf nets from the latest clock to the
       earliest
     - most of the 693 queue hold chains
     - only the order of shift changes; the scan shift check runs every chain
   * - the outline sized again from the new netlist at 63%, with the east column and rows placed
       for the smaller core
     - the die shrinks by the floorplan cell area saved over 0.63
     - the same pin edges, corridor, macros and their orientation

Each change is measured at synthesis by unit, and the layout changes after the tree and the ECO
stage at the flow's RC corners, since placement has ideal clocks and no hold repair.
