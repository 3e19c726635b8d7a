Release rebuild from a clean checkout
=====================================

``make signoff views`` was run on a fresh clone of commit 9eafaa8, with an
empty build folder and an empty home directory, at the default of four
threads for the flow. It synthesized the RTL, built every layout stage to
the GDS, proved the routed netlist equal to the RTL, ran the scan shift,
four-state reset and pass-through checks on the routed netlist, ran the
whole sign-off configuration and wrote the hand-off views. It took 33
minutes.

The flow's timing and wire summaries of the rebuilt layout equal those of
run 06 line for line, and the sign-off command's ``record`` check found its
figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS
   PASSTHROUGH PASS
   PASSTHROUGH PASS
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults

The hand-off views it wrote (``build/zel/views/``): ``zel.gds`` (166 MB),
``zel.lef``, ``zel_slow.lib``, ``zel_fast.lib``, ``zel_final.v``,
``zel_final_pg.v``, ``zel.spef``, ``zel_func.sdc`` and ``zel_shift.sdc``.

Not covered by this run: the die-area goal of the outline at RTL freeze is
not among the locked limits' goals, so ``goals`` judged the pixel rate and
the overflows only; the command ran neither density nor the kit's extra DRC
rules.
