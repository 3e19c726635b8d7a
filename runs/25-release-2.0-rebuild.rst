Run 25: release 2.0 rebuilt from a clean checkout, the kit's extra and density rules, CI
=======================================================================================

Release 2.0 was signed off in run 24 on the layout of commit 03e5c98. This run rebuilt it from
nothing with the release bars, compared the layout with the committed digests, ran the kit's
extra DRC rules and its density rules on its GDS, and timed CI.

Clean rebuild
-------------

A clone of commit cb10021 (run 24's record, whose layout inputs are those of 03e5c98) was made
in a folder of its own, with an empty build folder, an empty HOME and a bare PATH, and with the
locked files in the clone's parent folder so that the lock check has them. There,
``make signoff SIGNOFF_ARGS=--release`` and then ``make digests`` ran alone on the machine and
ended with status 0 after 53 minutes:

.. code-block:: text

   SCAN PASS: 16 chains, 2776 shifts each
   XCHECK PASS
   PASSTHROUGH PASS
   PASS views: 0 failures
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  slack        39 of 39 items passed, 333 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  rtl          7 of 7 items passed, 1328 s
           note: not a full proof: 1968 of 65381 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_125: 31 passed; not applicable: frozen, levels, faults

The report holds ``release: true`` and nothing pending, and the record check found run 24's
figures again (setup +0.213 ns, hold +0.057 ns, 87.76 mW). ``make digests`` found the routed
DEF, the routed netlist and the GDS equal to ``runs/layout-2.0.sha256`` byte for byte, so the
working build of run 24 and the clean build are the same layout.

Extra DRC rules and density
---------------------------

``make drc-density`` runs the drc check alone with ``density = true`` on the GDS of run 24's
layout (digests equal to the clean rebuild's). The block has no fill, and the rules fail on every
metal's minimum, as on releases 1.0 to 1.3 (runs 12, 19 and 21), within half a point of release
1.3's figures:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 1593 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - layer
     - density, release 2.0
     - minimum
     - 800 um windows below 25%
   * - Activ
     - 35.70%
     - 35%
     - (passes)
   * - GatPoly
     - 20.12%
     - 15%
     - (passes)
   * - Metal1
     - 32.40%
     - 35%
     -
   * - Metal2
     - 17.87%
     - 35%
     - 27
   * - Metal3
     - 23.35%
     - 35%
     - 18
   * - Metal4
     - 21.70%
     - 35%
     - 19
   * - Metal5
     - 15.21%
     - 35%
     - 27
   * - TopMetal1
     - 8.44%
     - 25%
     -
   * - TopMetal2
     - 0.00%
     - 25%
     -

No maximum is broken. The chip's fill must bring the block's area to these densities, and the
block's timing was signed off without it.

``make drc-extra`` ran the drc check alone with ``extra_rules = true`` on the same GDS, beside the
density run for its first half hour and beside CI (below):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3303 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Its nine report databases hold 862 rule categories and no marker, as on releases 1.2 and 1.3
(runs 19 and 21).

CI
--

``.ci/run`` on a clean clone of commit 7622311 (release 2.0, with the README of this run), with
an empty HOME and a bare PATH, passed in 1,215 s (20.3 minutes), with the two DRC runs above
running beside it; they use little processor time. Its pytest run gave 367 passed and 1
expected failure (the 129-cycle read bound), and every part passed: the floorplan check, the
sign-off command's lock, design, bench, coverage and mutant checks and its early checks, the
routed checks (routed design, clock figures, link loop, pin tables, spare clocks), the scan
shift through 16 chains, the four-state reset and the pass-through on the routed netlist, the
command's placement, grid, macro, antenna and routing checks, and the equivalence proof of the
routed netlist. CI now builds release 2.0 alone; with releases 1.1 to 1.3 it took 25 to 29
minutes (runs 21 and 22). Once more on a clean clone of ecc3f7d, the commit before this record's
last line, alone on the machine, it passed in 940 s (15.7 minutes), again with 367 passed and 1
expected failure.
