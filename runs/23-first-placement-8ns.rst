Run 23: release 2.0's first synthesis and placement at 8.000 ns
================================================================

Release 2.0 starts from release 1.3's function as plain RTL: the step floor of release 1.2 and
the removed count of release 1.3 merged into ``rtl/``, with ``clk_pix`` at 8.000 ns and 0.240 ns
of setup uncertainty in both constraint files (commit b068ac7). Before any timing change we
synthesized it and ran the flow to the routed layout, to measure the area against the fixed
outline's budget and to sort the paths that fail at the new period by class. Every later change
of release 2.0 is judged against this run.

What was run
------------

- ``make final`` from an empty synthesis folder, four threads on cores 0 to 3: synthesis with
  the area goal, floorplan in release 1.1's outline, scan flops, power grid, placement, clock
  trees with the 0.6 ns SRAM lead and the 0.1 ns pass-through lead, routing, the ECO stage and
  the final extraction. The flow took about six minutes from the netlist.
- ``make path-classes`` on the placed stage (ideal clocks, placement parasitics) and on the
  final stage (propagated clocks, the flow's extraction), slow corner with 5% OCV.
- ``signoff run signoff/zel_125.toml --only lock,design,bench`` on the same RTL.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1's netlist
     - release 2.0, first synthesis
   * - synthesized cells, registers
     - 108,550
     - 109,724 cells, 20,979 registers
   * - cell area with scan flops (um2)
     - 2,188,226
     - 2,200,292 (1,895,778 plus 304,514 for scan)
   * - utilization of the free rows (3,478,724 um2)
     - 62.9%
     - 63.25%

The budget of the fixed outline is about 2,234,000 um2 (63% within the floorplan check's 1.5
points), so the first synthesis leaves about 33,700 um2 for later changes. The synthesis
estimate missed 8.00 ns by 0.02 ns on the line-store read (``u_ls0`` ``A_DOUT[0]`` into its
read register, with ideal clocks and no SRAM lead).

Paths by class
--------------

At placement the clocks are ideal, so no SRAM has its lead yet. Endpoints within 0.5 ns:

.. code-block:: text

   class                    endpoints  worst ns    TNS ns  worst path
   sram_read                      312    -0.202   -50.449  u_ls1 A_DOUT[28] -> u_ls1.rdata[28]
   logic:u_correct                 69     0.099     0.000  s2_xs[10] -> s3_high_upper[0][25]
   logic:g_lane[0]                 47     0.124     0.000  solver distance[2] -> x_product[30]
   logic:g_lane[1]                 30     0.161     0.000  vectoring side_q[2] -> gain_angle[11]
   logic:u_contour                  5     0.212     0.000  queue read_pointer[2] -> writer offer_data[30]
   logic:u_bist                     1     0.428     0.000  reading_select[7] -> bist_rdata[31]

The 256 failing endpoints are the reads of the eight 1024x32 macros (seven line-store rows and
the grid) into their registers, at -0.20 ns each without the lead. FIFO0's and FIFO1's BIST reads
had +0.13 and +0.10 ns. No macro enable, clock-gate enable or port path came within 0.5 ns.

On the routed layout, with the tree built and the flow's extraction, endpoints within 1 ns
(slow corner, 5% OCV):

.. code-block:: text

   class                    endpoints  worst ns  worst path
   sram_read                      320     0.108  u_ls3 A_DOUT[23] -> u_ls3.rdata[23]
   logic:u_contour                 34     0.267  queue read_pointer[12] -> writer offer_data[61]
   logic:g_lane[1]                 31     0.571  vectoring side_q[2] -> solver
   logic:g_lane[0]                 27     0.598  vectoring side_q[1] -> solver
   logic:u_correct                 49     0.700  correction s6_lower[0][11] -> correction
   port                             8     0.828  u_pass.stage2[116] -> pass_out_data[116]
   macro_input                      2     0.945  bist request_wdata[4] -> u_ls0 A_BIST_DIN[4]
   logic:u_bist                     1     0.990  reading_select[7] -> bist_rdata[27]

The macro enables (worst +1.373 ns, the BIST's ``request_read`` into LS0's ``A_BIST_REN``) and
the clock-gate enables (worst +1.747 ns, ``rec_ready`` into a FIFO held-data gate) had none
within 1 ns.

.. list-table::
   :header-rows: 1

   * - stage (slow corner, 5% OCV)
     - clk_pix setup WNS
     - hold WNS, fast corner
   * - after the clock tree and repair
     - +0.134 ns
     - +0.052 ns
   * - global route
     - -0.059 ns (1 endpoint)
     -
   * - detailed route, before the ECO stage
     - -0.070 ns (2 endpoints)
     -
   * - final, the flow's extraction
     - +0.108 ns
     - +0.052 ns

The SRAM leads as built (``sram_clock.rpt``, slow corner) put the macro clock pins 0.42 to 0.62
ns ahead of their read registers' clocks; FIFO0's and FIFO1's BIST reads had +0.349 and +0.162
ns, and the line-store reads +0.108 to +0.375 ns.

Bench
-----

All twelve bench runs passed at ``+period_ns=8.0`` on the merged RTL, with the words of release
1.3 (the cases are the locked ones):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 22 s
   figures: bench_cycles=48015 bench_pixel_rate_mpps=250 bench_record_overflows=0

Findings
--------

- The speed grade does not need a new pipeline stage or retiming: at the first placement no
  logic path fails, and on the routed layout the flow repairs every path to positive slack. The
  plan's estimate of about -0.44 ns on FIFO1's BIST read came from release 1.3's placement, in
  which the register sat about 1.2 ns of wire from the macro; here it had +0.162 ns routed.
- The SRAM reads are the floor of the period, as the plan says, with about 0.1 to 0.4 ns of
  margin routed, and the contour writer's read of the record queue is next (+0.267 ns).
- The area is within the budget with 33,700 um2 to spare, so the planned fixes can be afforded.
- The review's fixes F1 (FIFO BIST read registers at their pins) and F5 (a copy of
  ``pair_valid`` for each macro row) are made in the next run although no path of either class
  fails here: the margins they protect are small, and the layout of the base changes once the
  spare groups are seeded.
