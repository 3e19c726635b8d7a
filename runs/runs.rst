Runs
====

One line for each run of the flow that decided something; the mutant runs
are recorded in :doc:`04-mutants`. Timing is at the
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
   * - :doc:`03-first-routing`, 160 um tree
     - 0e6c6a2
     - detailed route, fill, GDS
     - +0.17 / +1.57
     - 0
     - +0.10 (fast)
     - none short of tracks
     - 0
     - 4.26 mm2 with macros, 77%
   * - :doc:`03-first-routing`, rebuilt tree
     - 3f74a29
     - detailed route, fill, GDS
     - +0.90 / +1.31 (sign-off)
     - 0
     - +0.11 (sign-off, fast)
     - none short of tracks
     - 0
     - 4.13 mm2 with macros, 75%
   * - :doc:`05-first-full-signoff`
     - e0d426d (layout of 3f74a29)
     - whole sign-off run, both modes, three corners
     - +0.90 / +1.31 (sign-off)
     - 0
     - +0.11 (sign-off, fast)
     - as run 03
     - 0 (router), 0 (kit deck)
     - 4.13 mm2 with macros, 75%; 83.1 mW; IR 0.21%
   * - :doc:`06-scan-order-and-eco`
     - db16b3b
     - whole sign-off run; scan order by clock leaf, ECO stage
     - +0.94 / +0.76 (flow); +0.31 sign-off worst
     - 0
     - +0.043 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck)
     - 4.06 mm2 with macros, 73%; 2,483 hold buffers; 82.9 mW; IR 0.21%
   * - :doc:`07-release-rebuild`
     - 9eafaa8
     - clean checkout: make signoff views
     - as run 06
     - 0
     - as run 06
     - none
     - 0 (router), 0 (kit deck)
     - as run 06; SIGNOFF PASS with the record check
   * - :doc:`08-bench-runs`
     - e363f37
     - bench: link words through BIST, resets at exactly their minimum; mutant draws
     - not a layout run
     -
     -
     -
     -
     - 11 bench runs; mutants 28/30, 16/20 (standard draw), 27/30, 19/20 (second draw)
   * - :doc:`09-closure-margins`
     - 4d9d429
     - whole sign-off run; RC corners in the flow, record port clock early, corridor leaves at
       their registers; die-area goal
     - +0.83 / +1.91 (flow); +0.854 sign-off worst
     - 0
     - +0.044 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck)
     - 4.09 mm2 with macros, 74%; 84.5 mW; IR 0.11%; port skew 0.17 / 0.18 ns
   * - :doc:`10-final-layout`
     - 7c2095d
     - whole sign-off run on the final layout (port drivers on inputs only)
     - +0.73 / +1.98 (flow); +0.781 sign-off worst
     - 0
     - +0.066 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck)
     - 4.11 mm2 with macros, 74%; 86.2 mW; IR 0.11%; port skew 0.24 / 0.18 ns
   * - :doc:`11-release-1.0`
     - 87f7981
     - release 1.0: clean checkout, make signoff SIGNOFF_ARGS=--release with the views check
     - as run 10
     - 0
     - as run 10
     - none
     - 0 (router), 0 (kit deck)
     - as run 10; SIGNOFF PASS with the release bars and the record check
   * - :doc:`12-rebuild-extra-rules-density`
     - 4b29c88 (layout of 7c2095d)
     - clean rebuild with the release bars on a new machine; the kit's extra DRC rules and
       density rules on the same GDS; antenna figures of the LEF pins checked
     - as run 10
     - 0
     - as run 10
     - none
     - 0 (router), 0 (kit deck, 590 rules), 0 (862 rules with the extra ones); density fails
       without fill
     - as run 10; SIGNOFF PASS with the release bars and the record check
   * - :doc:`13-area-power-plan`
     - a5d6de5 (layout of 7c2095d)
     - routed layout of release 1.0 taken apart by unit and class; run 06 rebuilt for its
       clock power
     - as run 10
     - 0
     - as run 10
     - as run 10
     - as run 10
     - 2,588,647 um2 of cells: flops 1,417,173, logic 869,853, repair buffers 144,463, clock tree
       94,082, hold buffers 38,594; 86.15 mW, clock 17.46 mW
   * - :doc:`14-tag-delay`
     - fbc197a
     - placement; slot tag delay rebuilt from markers and counters, with synthesis, equivalence,
       bench and mutants
     - +0.669 / +2.880
     - 0
     - not timed
     - not routed
     - not routed
     - top level 916 to 110 flops, 47,167 to 9,608 um2 (units synthesis); mutants 28/30, 16/20
   * - :doc:`15-release-1.1`
     - 8b22c69 (layout of d3d85de)
     - whole sign-off run with ``--record`` on release 1.1's outline; each commit from release
       1.0 to the freeze laid out and its power judged; the tree builder on the slow RC corner
       tried again
     - +0.487 / +1.262 (flow); +0.524 sign-off worst
     - 0
     - +0.053 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck)
     - 3.94 mm2 with macros, 75%; 2,421,725 um2 of cells, 131,879 cells; 78.3 mW, clock
       14.9 mW; IR 0.11%; port skew 0.15 / 0.27 ns
   * - :doc:`16-release-1.1-rebuild`
     - 1ffd7c5
     - release 1.1: clean checkout, make signoff SIGNOFF_ARGS=--release with the views check,
       make digests
     - as run 15
     - 0
     - as run 15
     - none
     - 0 (router), 0 (kit deck)
     - as run 15; SIGNOFF PASS with the release bars and the record check; DEF, netlist and GDS
       equal byte for byte
   * - :doc:`17-release-1.2-eco`
     - 359bc38 (ECO on the layout of 8b22c69)
     - release 1.2: the step_min ECO and 153 spare groups on release 1.1's routed database,
       fill, GDS; whole sign-off run of zel_eco with ``--record``; two ECO builds equal
     - +0.488 / +1.260 (flow); +0.525 sign-off worst
     - 0
     - +0.051 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck)
     - 2.45 mm2 of cells (+24,545 um2: change 2,950, clock 307, spares 19,155, repair 2,134);
       no start cell moved, resized or removed
   * - :doc:`18-ci-time`
     - 47c467f, 87f7981, 6509e5c
     - CI timed step by step and whole; release 1.0 rebuilt to the final stage with its
       equivalence proof; CI in parallel parts
     - as run 15
     - 0
     - as run 15
     - none
     - 0 (router)
     - as run 15; layout digests equal after the parallel CI; CI 38.9 to 26.5 minutes on four
       cores
   * - :doc:`19-release-1.2-rebuild`
     - 3041ee2
     - releases 1.1 and 1.2: clean checkout, make signoff SIGNOFF_ARGS=--release, make digests
       and digests-1.2; the kit's extra rules and density rules on release 1.2's GDS
     - as runs 15 and 17
     - 0
     - as runs 15 and 17
     - none
     - 0 (router), 0 (kit deck), 0 of 862 extra rules; density fails without fill
     - as runs 15 and 17; SIGNOFF PASS with the release bars for both; DEF, netlist and GDS of
       both equal byte for byte
   * - :doc:`20-release-1.3-metal-eco`
     - e90f8e2
     - metal-only ECO on release 1.2's final database, routed, filled and extracted; four layouts
     - +0.472 (flow's extracted timing; -2.352, -4.027 and -2.594 in the three before)
     - 0
     - +0.037 fast
     - none
     - 0 (router), 0 antennas
     - release 1.2's cells, none added, removed, resized or moved; 187 spare cells used
   * - :doc:`21-release-1.3-closure`
     - e6ac135
     - release 1.3: used spare flops' output nets named as their registers, the cut's match by
       five blocks of sources and by the cones' sources, annealing restarts, slew and scan links in
       the path model; five layouts, sign-off and own checks on the last
     - +0.461 at sign-off (FIFO1 BIST read; the new logic +0.501); flow +0.312
     - 0
     - +0.050 fast
     - none
     - 0 (router), 0 antennas, 0 (kit deck), 0 of 862 extra rules, LVS clean; density fails without fill
     - release 1.2's cells, none added, removed, resized or moved; 187 spare cells used; SIGNOFF
       PASS (zel_metal); CI 29.2 minutes
   * - :doc:`22-release-1.3-rebuild`
     - 683b3e1
     - releases 1.1, 1.2 and 1.3: clean checkout, make signoff SIGNOFF_ARGS=--release, make
       digests, digests-1.2 and digests-1.3
     - as runs 15, 17 and 21
     - 0
     - as runs 15, 17 and 21
     - none
     - as runs 15, 17 and 21
     - SIGNOFF PASS with the release bars for all three in 135 minutes; DEF, netlist and GDS of
       all three equal byte for byte; release 1.3 released
   * - :doc:`23-first-placement-8ns`
     - b068ac7
     - release 2.0's base at 8.000 ns: first synthesis, placement and routed layout before any
       timing change; paths by class
     - -0.202 (placement, ideal clocks, SRAM reads without their lead) / +2.698; +0.108 / +1.509
       routed (flow)
     - -50.449 at placement; 0 routed
     - +0.052 (flow, fast)
     - none
     - 0 (router)
     - 2,200,292 um2 synthesized with scan flops, 63.25% at the floorplan; 3.96 mm2 with macros,
       75% routed
   * - :doc:`24-release-2.0-closure`
     - 03e5c98
     - release 2.0: FIFO BIST read registers at their pins, a ``pair_valid`` copy for each macro
       row, spare groups at placement, pins at release 1.3's places; whole sign-off run of
       zel_125 with ``--record``
     - +0.181 / +2.001 (flow); +0.213 sign-off worst
     - 0
     - +0.057 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck), LVS clean
     - 2,457,740 um2 of cells, 133,987 cells, 76% routed; 87.76 mW; IR 0.154%; port skew 0.18 /
       0.37 ns; SIGNOFF PASS (zel_125)
   * - :doc:`25-release-2.0-rebuild`
     - cb10021, 7622311
     - release 2.0: clean checkout, make signoff SIGNOFF_ARGS=--release, make digests; the kit's
       extra rules and density rules on its GDS; CI on a clean clone
     - as run 24
     - 0
     - as run 24
     - none
     - 0 (router), 0 (kit deck), 0 of 862 extra rules; density fails without fill
     - as run 24; SIGNOFF PASS with the release bars and the record check in 53 minutes; DEF,
       netlist and GDS equal byte for byte; CI 20.3 minutes
   * - :doc:`26-release-2.1-closure`
     - 4ed0700, d30093f
     - release 2.1: frame starts presented with the frame's first run, output pins free of
       internal loads; whole sign-off run of zel_125 with ``--record`` on d30093f
     - +0.230 / +1.487 (flow); +0.268 sign-off worst
     - 0
     - +0.076 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck), LVS clean
     - 2,471,982 um2 of cells, 134,869 cells, 76% routed; 89.39 mW; IR 0.142%; port skew 0.29 /
       0.35 ns; SIGNOFF PASS (zel_125); the first layout (4ed0700) failed the views check
   * - :doc:`27-release-2.1-rebuild`
     - fb6449e
     - release 2.1: CI on a clean clone, then make digests and make signoff
       SIGNOFF_ARGS=--release in it
     - as run 26
     - 0
     - as run 26
     - none
     - 0 (router), 0 (kit deck), LVS clean
     - as run 26; DEF, netlist and GDS equal byte for byte; SIGNOFF PASS with the release bars
       and the record check; CI 22.4 minutes
   * - :doc:`28-release-2.2-closure`
     - 28c32cf, 446d91d
     - release 2.2: the gradient's frame copy of step_min for the contour writer, tree cells above
       moved corridor leaves at drive 8; whole sign-off run of zel_125 with ``--record`` on
       446d91d
     - +0.174 / +1.304 (flow); +0.187 sign-off worst
     - 0
     - +0.079 (sign-off, fast)
     - none
     - 0 (router), 0 (kit deck), LVS clean
     - 2,472,174 um2 of cells, 135,008 cells, 76% routed; 90.49 mW; IR 0.152%; port skew 0.13 /
       0.12 ns; SIGNOFF PASS (zel_125); the first layout (28c32cf) failed the clock report's port
       skew (0.876 ns)
   * - :doc:`29-release-2.2-rebuild`
     - 67638ca
     - release 2.2: CI on a clean clone, then make digests and make signoff
       SIGNOFF_ARGS=--release in it; the kit's extra rules and density rules on its GDS
     - as run 28
     - 0
     - as run 28
     - none
     - 0 (router), 0 (kit deck), 0 of 862 extra rules; density fails without fill
     - as run 28; DEF, netlist and GDS equal byte for byte; SIGNOFF PASS with the release bars
       and the record check; CI 19.6 minutes
