Runs
====

One line for each run of the flow that decided something. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty; before the clock tree the clocks are ideal. Area is the
standard-cell area as the run reports it, macros excluded unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_pix / clk_fab (ns)
     - TNS (ns)
     - hold (ns)
     - overflow (tracks)
     - DRC
     - area
   * - :doc:`01-trial-placement`
     - 4a0c8d3
     - placement, scan stitched
     - +0.697 / +2.768
     - 0
     - not timed
     - 3
     - not routed
     - 2.35 mm2 of cells at the floorplan, 71% after repair
   * - :doc:`02-placed-netlist-checks`
     - 4a9ef5f
     - placement; crossings and scan shift rerun
     - +0.697 / +2.768 (unchanged)
     - 0
     - not timed
     - 3
     - not routed
     - as run 01
