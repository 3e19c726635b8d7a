Hold buffers: scan order by clock leaf, and an ECO stage
=======================================================

Run 05 signed off with 10,510 hold buffers in 146,291 cells. This record
finds their cause, the changes that answer it, and the whole sign-off run on
the new layout.

Cause
-----

A trace of every buffer chain that the hold repair inserted, on the routed
database of run 05:

.. list-table::
   :header-rows: 1

   * - sink of the chain
     - pins
   * - scan data input (SCD) of a flop
     - 7,274
   * - data input (D) of a flop
     - 1,606
   * - SRAM input
     - 82
   * - other
     - 92

For one scan hop in ten (2,204 hops), the clock arrivals of both flops at
the fast corner in the shift mode showed that the buffered hops had no more
skew than the others (mean 0.005 ns), but none of the 755 buffered hops had
both flops on one leaf clock net, while 608 of the 1,449 unbuffered ones
did. A hop between leaf nets carries the 5% derates on the clock paths that
the two flops do not share, and with a hold margin of 0.1 ns in every repair
most such hops needed a buffer. The chains were stitched by location at
placement, before the tree existed, so 15,736 of 22,286 hops crossed
between leaf nets.

A second cause sat in the last repair on extracted wires: its hold margin
of 0.1 ns, and at any margin of zero or more, the repair also padded
endpoints that met hold narrowly. On a layout whose worst hold slack on the
extracted wires was +0.029 ns, with no endpoint failing, it added 948
buffers and took the wires off 912 nets.

Changes
-------

- The hold margin of the repairs after the tree and at global route is
  0.05 ns, above the SDC's 0.05 ns hold uncertainty (commit 8d768d0).
- The repair on extracted wires is a stage of its own, ``flow/eco.tcl``,
  with its own checkpoint, and repairs failing hold endpoints only
  (8d768d0).
- Each chain is ordered again once the trees are built
  (``flow/scan_order.tcl``, 0276a7b): it keeps its flops and its course by
  location, but takes the chain's other flops of a leaf net next when the
  course meets one. Scan hops between leaf nets fall to 4,406.

Two other orders were tried on the same database and set aside: the order
of a depth-first walk of the clock tree inside each chain, and chains cut as
equal runs of that walk. Both cut the crossing hops (to 4,406 and 3,255), but
the walk jumps between distant leaves: the hop length between flops came to
839 mm for the equal runs against 405 mm by location, and the first of them,
routed, had 9.01 m of wire against 8.38 m and its worst setup slack fell to
+0.35 ns. The chosen order's hop length is 769 mm, and routed it adds
0.24 m.

.. list-table::
   :header-rows: 1

   * - figure (flow, slow corner unless stated)
     - run 05
     - margins and ECO stage
     - and scan order by leaf
   * - hold buffers
     - 10,510
     - about 7,200
     - 2,483
   * - hold buffers on scan inputs
     - 7,274
     - 4,280 (before the ECO stage repaired failing endpoints only)
     - 696
   * - design area (report_design_area)
     - 4.126 mm2, 75%
     - 4.077 mm2, 74%
     - 4.061 mm2, 73%
   * - signal wire
     - 8.43 m
     - 8.38 m
     - 8.62 m
   * - setup WNS clk_pix / clk_fab
     - +0.945 / +1.314 ns
     - +0.929 / +0.915 ns
     - +0.942 / +0.762 ns
   * - hold WNS, fast corner
     - +0.109 ns
     - +0.032 ns
     - +0.042 ns
   * - router violations
     - 0
     - 0
     - 0

The flow from the netlist to the final views takes about four minutes at
four threads.

Whole sign-off run
------------------

The whole run on this layout (commit db16b3b, ``signoff run -j 10
--record``) gave SIGNOFF PASS with 30 checks passed; its figures replace
those of run 05 in ``runs/signoff.csv``.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.30634 ns (at least 0), rec_ready to u_fifo.u_read.g_held[2].u_gate.u_cell/GATE
   pass hold/func/fast_1p32V_m40C: 0.043307 ns (at least 0), u_contour.u_writer.fifo_wdata[8]$_DFF_P_/Q to u_fifo.u_fifo0.u_macro/A_DIN[8]
   pass port_skew/func/slow_1p08V_125C/clk_fab: 0.45977 ns (at most 0.5), u_fifo.u_read.rec_data[29]$_DFF_P_/CLK at 2.214, mean 1.754
   pass slew/func/typ_1p20V_25C: 130.54 ps (at most 150), u_pass.stage1[65]$_DFF_P_/CLK
   pass total: 82.92 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.21308 % (at most 3), 2.56 mV
   pass drop/VSS: 0.11983 % (at most 3), 1.44 mV
   pass top/zel: compared 283864 instances, 138871 nets and 504 ports

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.306 (``rec_ready`` to the clock gate enable of the record port's
       output register)
     - +0.119
   * - func, typical
     - +2.730
     - +0.077
   * - func, fast
     - +3.492
     - +0.043
   * - shift, slow
     - +3.542
     - +0.119
   * - shift, typical
     - +3.894
     - +0.077
   * - shift, fast
     - +4.100
     - +0.043

Other figures: 138,180 placed cells, 2.539 mm2 of cell area, 73.4%
utilization; wire 8.58 m and 1.08 million vias; 0 DRC markers; LVS clean;
power 82.9 mW; clock latency 1.96 ns (clk_pix, slow), clock skew 0.64 ns as
the command reports it.

What got worse
--------------

- The worst setup slack at sign-off fell from +0.90 to +0.31 ns. It is now
  the path from ``rec_ready`` to the enable of the clock gates in front of
  the record port's output register, a clock-gating check that the flow's
  slack summary does not list (it gives +0.76 ns for clk_fab).
- The clk_fab port skew rose from 0.34 to 0.46 ns against 0.5 ns: the
  record port's output registers sit behind their clock gates and arrive
  0.25 to 0.46 ns after the clk_fab mean of 1.75 ns. Asking the tree for
  those registers early, as for the pass-through registers, would answer
  both; it was not tried in this run.
- Hold at the fast corner is +0.043 ns, where run 05 had +0.109 ns; it is
  the FIFO macro's write data, as before.
