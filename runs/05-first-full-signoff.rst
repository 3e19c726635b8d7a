First whole sign-off run
========================

The whole sign-off configuration (``signoff run signoff/zel.toml``, both
modes, all three corners of the limits) was run once on the routed layout of
:doc:`03-first-routing` with the rebuilt tree. That layout comes from the
flow at commit 3f74a29 on the frozen RTL (4a9ef5f); at commit e0d426d, where
the run was made, ``make gds power-sources check-route`` found every stage's
inputs unchanged and rebuilt nothing. The project's own checks ran first
(``make scan-check x-check passthrough-check equiv-layout``) and passed;
the routed netlist was proved equal to the RTL again. The run took 23 minutes
at ten cores and wrote its figures to ``runs/signoff.csv``.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  structure    6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS zel: 30 passed; not applicable: frozen, levels, faults, record

No item failed, so ``signoff/pending`` has no row and the burn-down plan by
class is empty: setup, hold, electrical, clocks, routing, antenna, DRC, LVS,
IR and function each passed in this run.

Worst paths by mode and corner
------------------------------

Setup and hold slack from the command's slack check (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - hold endpoint
   * - func, slow 1.08 V 125 C
     - +0.902 (``rec_ready`` to ``u_fifo.u_read.rec_data[28]``)
     - +0.290
     - FIFO macro write data ``A_DIN[15]``
   * - func, typical 1.2 V 25 C
     - +3.131
     - +0.180
     - the same
   * - func, fast 1.32 V -40 C
     - +3.639
     - +0.109
     - the same
   * - shift, slow
     - +3.500 (FIFO read pointer into its synchronizer)
     - +0.290
     - the same
   * - shift, typical
     - +3.899
     - +0.180
     - the same
   * - shift, fast
     - +4.106
     - +0.109
     - the same

Recovery and removal pass with +3.21 and +0.35 ns at their worst corners;
output setup to the pass-through ports has +1.65 ns at the slow corner.

Other figures
-------------

- Clocks: mean ``clk_pix`` arrival 1.96 ns (slow), 1.26 ns (typical),
  0.86 ns (fast); clock slew 135 ps against 150 ps; port skew 0.10 ns for
  ``clk_pix`` and 0.34 ns for ``clk_fab`` against 0.5 ns.
- Electrical: no pin over its slew, capacitance or fanout limit; the worst
  slew is 2.43 ns against 2.51 ns at the slow corner, on ``rec_data[28]``'s
  D pin.
- Routing: 0 opens, 0 shorts, 0 rule violations, nothing above Metal5;
  wire 8.38 m (Metal2 1.76 m, Metal3 2.62 m, Metal4 2.09 m, Metal5 1.92 m),
  1.12 million vias. Global routing and the router's own counts are in
  :doc:`03-first-routing` (no edge short of tracks, 0 router violations).
- DRC: the kit's deck (590 rules) found nothing. The command notes that the
  kit's extra rules are not run for a design of over 10,000 cells
  (``decks.extra_rules`` is false) and that density was not checked. LVS:
  289,348 instances, 146,963 nets and 504 ports compared with no fault; the
  SRAMs are the kit's black boxes.
- Power on the ``workload`` run at the typical corner: 83.1 mW (macros
  30.2 mW, sequential 30.4 mW, clock 15.2 mW, combinational 7.3 mW,
  leakage 0.04 mW). The floorplan's estimate was about 110 mW.
- IR, static, fed at the 475 VDD and 494 VSS TopMetal2 landing points of the
  integration notes: 0.208% (2.50 mV) on VDD and 0.121% (1.45 mV) on VSS,
  against 3%. The hand estimate of the floorplan notes was about 1 mV.
- Function: the nine bench runs pass on the RTL, and on the synthesized and
  the final netlist from three random starts and from all ones; coverage
  98.6% of lines and 97.3% of branches; mutants 28 of 30 and 16 of 20.
- Equivalence: the final netlist equals the synthesized one in every output,
  register, clock, reset and macro input. The command's RTL match proves 242
  of 242 outputs but rests 1,944 of 69,428 compare points (moment lane
  registers) on 64 random runs of 20,000 cycles; the project's own proof of
  the routed netlist against the RTL is complete (``make equiv-layout``).

What this run does not cover
----------------------------

- The die-area goal of the outline at RTL freeze is not among the locked
  limits' goals yet, so ``goals`` judged only the pixel rate and overflows.
- Density and the kit's extra DRC rules were not run by the command (see
  above).
- About 10,500 of the 146,291 cells are hold buffers (0.46 mW in the power
  report). 7,274 scan data pins are fed through them, against 1,606 flop
  data pins and 82 macro pins: with a hold margin of 0.1 ns in every repair,
  most scan hops need one.
