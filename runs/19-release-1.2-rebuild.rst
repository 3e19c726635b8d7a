Run 19: releases 1.1 and 1.2 rebuilt with the release bars, extra rules and density
====================================================================================

Clean rebuild
-------------

A clean clone of commit 3041ee2 (the commit that holds release 1.2's sign-off figures), with an
empty build folder, an empty HOME and no environment beyond PATH and the kit and flow
locations, ran ``make signoff SIGNOFF_ARGS=--release``. It built release 1.1 from the RTL,
ran its own checks and its whole sign-off with the release bars, then built release 1.2 (the
patched copy, its synthesis, the ECO stage, fill and GDS) and ran its own checks:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults
   ...
   PASS views: 0 failures
   SCAN ... XCHECK PASS ... PASSTHROUGH PASS

The run took 66 minutes up to release 1.2's sign-off run, which the kernel stopped for lack of
memory (``Out of memory: Killed process ... (python3) ... anon-rss:9417816kB``): the kit's
extra DRC rules on release 1.2's GDS (below) and a timing run of CI were on the machine with
it. The sign-off run of release 1.2 was started again alone in the same clone and build
folder, with the same environment, ``signoff run signoff/zel_eco.toml --release``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 518 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_eco: 32 passed; not applicable: levels, faults

It took 22 minutes. The report holds ``release: true``, nothing was pending, and the record
check found run 17's figures again.

``make digests`` and ``make digests-1.2`` in the same clone found the routed DEF, the routed
netlist and the GDS of both releases equal to ``runs/layout.sha256`` and
``runs/layout-1.2.sha256``.

The kit's extra DRC rules
-------------------------

``make drc-extra-1.2`` ran the drc check alone with ``extra_rules = true`` on release 1.2's GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3797 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules, against 590 in sign-off, with no marker (``drc_violations`` 0), as on
release 1.0's GDS in run 12. The kit's extra rules were not run on release 1.1's GDS.

Metal density
-------------

``make drc-density-1.2`` ran the drc check alone with ``density = true``. The block has no fill,
and the rules fail on the global minimum of every metal and on 800 x 800 um windows of Metal2
to Metal5, as on release 1.0 (run 12); the spare cells and the ECO's wires move the figures
little.

.. list-table::
   :header-rows: 1

   * - layer
     - global density, release 1.2
     - release 1.0 (run 12)
     - minimum
     - 800 x 800 um windows under 25%, release 1.2
   * - Activ
     - 35.66%
     - 35.62%
     - 35% (max 55%)
     - passes
   * - GatPoly
     - 20.16%
     - 20.32%
     - 15%
     - passes
   * - Metal1
     - 32.33%
     - 32.15%
     - 35%
     - none
   * - Metal2
     - 17.67%
     - 17.5%
     - 35%
     - 27
   * - Metal3
     - 23.18%
     - 22.1%
     - 35%
     - 20
   * - Metal4
     - 21.30%
     - 21.5%
     - 35%
     - 19
   * - Metal5
     - 14.75%
     - 12.5%
     - 35%
     - 28
   * - TopMetal1
     - 8.44%
     - 8.4%
     - 25%
     - none
   * - TopMetal2
     - 0.00%
     - 0%
     - 25%
     - none

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 1458 s
           fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

No maximum density is broken. The chip's fill must bring the block's area to these densities,
as the integration notes say.

CI
--

``.ci/run`` on a clean clone of commit 8952b51, with an empty HOME and a bare PATH, alone on the
machine, passed in 20.0 minutes (1,202 s). It built release 1.1 to the final stage and release
1.2 from its ECO stage, and ran both releases' parts side by side: 300 unit and model tests and
one listed expected failure, the sign-off command's lock, design, bench, coverage and mutant
checks on each release's RTL (15 and 16 items of the bench), its early checks on the placed
design, its placement, macro, grid, routing and antenna checks on both layouts and the frozen
check on release 1.2's, the routed-design checks, clock figures and link loop (+2.289 and
+2.282 ns at the slow corner), scan shift, four-state reset and pass-through checks on both
routed netlists, and the equivalence proofs of both routed netlists with their RTL. Run 18
traced where the earlier 55.9 minutes could have gone.
