Release 1.0: clean rebuild with the release bars
===============================================

Release 1.0 is commit 87f7981. A clean clone of it, with an empty build folder and an empty
HOME, ran ``make signoff SIGNOFF_ARGS=--release``, which builds everything from the RTL
(synthesis, floorplan, scan, grid, placement, tree, routing, ECO, fill, GDS, power sources), runs
the project's own checks (routed-design check, clock figures, link loop, hand-off views and
their check, scan shift, four-state reset, pass-through, equivalence of the routed netlist with
the RTL) and then the whole sign-off run with the release bars. It took 49.5 minutes and ended:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults

The report holds ``release: true``, and nothing was pending. The routed DEF, the timing summary
and the clock report of the rebuild are equal, byte for byte, to those of run 10, and the record
check found every figure of ``runs/signoff.csv`` again. ``.ci/run`` on another clean clone of
the same commit, with an empty HOME, passed in 31.6 minutes.

The README's table against the rebuild
--------------------------------------

.. list-table::
   :header-rows: 1

   * - README row
     - README (run 10)
     - rebuild (run 11)
   * - pixel rate, overflows
     - 224.0 Mpixel/s, 0
     - 224.0 Mpixel/s, 0
   * - die area
     - 5,602,762 um2
     - 5,602,762 um2, goal passed
   * - setup
     - +0.781 ns
     - +0.781 ns (0.781093)
   * - hold
     - +0.066 ns
     - +0.066 ns (0.06629)
   * - link loop setup, slow and fast
     - +2.225, +6.105 ns, 25 cells
     - +2.225, +6.105 ns, 25 cells; 0 exception objects on the loop
   * - clock insertion delay at the flops, slow
     - clk_pix 2.079, 2.222, 2.463; clk_fab 1.782, 1.966, 2.185 ns
     - the same (``clock_report.csv`` equal)
   * - clock insertion delay at the SRAM pins, slow
     - clk_pix 1.686, clk_fab 1.192 ns
     - the same
   * - clock skew, slew
     - 0.41 ns, 69 ps
     - 0.407 ns, 68.97 ps
   * - port skew
     - 0.240, 0.184 ns
     - 0.240, 0.184 ns
   * - utilization routed
     - 74.3%
     - 74.3%
   * - scan chains
     - 16, longest 1,462, all shift
     - 16, longest 1,462, 0 mismatches in every chain
   * - pass-through
     - 2 cycles, 8,046 samples
     - 2 cycles, 8,046 samples, 0 mismatches (RTL and routed netlist)
   * - router and antenna violations
     - 0
     - 0
   * - IR drop
     - 0.114% VDD, 0.095% VSS
     - 0.114% VDD, 0.095% VSS
   * - DRC, LVS
     - clean
     - 0 markers of 590 rules; 283,970 instances, 142,752 nets, 504 ports compared
   * - power
     - 86.2 mW
     - 86.15 mW
   * - coverage, mutants
     - 98.6%, 97.3%; 28 of 30, 16 of 20
     - 98.6%, 97.3%; 28 of 30, 16 of 20
   * - hand-off views
     - 227 checks, 0 failures
     - 0 failures

Every figure of the README's table was found again. The rows that come from the bench alone
(the reset pulses of run 08) were run again inside the sign-off bench and gate-level checks,
which passed.

What stays open is listed in the README: the kit's extra DRC rules and metal density are not
run, the command's RTL match rests 1,947 compare points on random simulation, six mutants of
the standard draw survive, and no flat timing of a chip holding the block was run.
