Run 29: release 2.2 rebuilt from a clean clone, the kit's extra and density rules, CI
=======================================================================================

Release 2.2 was signed off in run 28 on the layout of commit 446d91d. This run built it again in
a clean clone of commit 67638ca (run 28's record and documents, whose layout inputs are those of
446d91d), timed CI there, and ran the kit's extra DRC rules and its density rules on the GDS of
run 28's layout.

CI
--

The clone was made in a folder of its own with the locked files in its parent folder, and
``.ci/run`` ran there with an empty HOME and a bare PATH. The two DRC runs below ran beside it on
cores 8 to 14. It built the layout from nothing through the final stage and passed in 1,178 s
(19.6 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 271 s
   ================== 390 passed, 1 xfailed in 527.57s (0:08:47) ==================
   Verdict: EQUIVALENT (exit 0): ...                       (the layout proof, eight threads)
   PASS  routing      6 of 6 items passed, 652 s

The suite's 390 tests include the eight of ``tests/test_frame_copies_rtl.py``.

Layout digests
--------------

In the same clone, ``make digests`` built the GDS from the routed DEF and found the DEF, the
routed netlist and the GDS equal to ``runs/layout-2.2.sha256`` byte for byte, so CI's build from
nothing and run 28's working build, which reran from the clock-tree stage on, are the same layout:

.. code-block:: text

   01f06e27f70a39685d321d55ca0b5986371bf397c5f8d831239fcbb4d8d39fbc  zel.def
   74be31e02f4790c7def5fc89ac56b4a8b9e30adb8bebdb2130a5acd538fba90e  zel_final.v
   82239fd1809dafe13a58f9bc92f00ad3fd303203cb918915be26ed41e5c11fd3  zel.gds

Release bars
------------

Then ``make signoff SIGNOFF_ARGS=--release`` ran in the same clone, with an empty HOME and a bare
PATH, beside the end of the extra-rule run. The project's checks found their inputs built except
the views and the pin and clock reports, which they wrote again; the layout proof's stamp was
CI's, so it did not run again. The call ended with status 0 after 2,190 s (36.5 minutes):

.. code-block:: text

   PASS views: 0 failures
   SCAN PASS: 16 chains, 2778 shifts each
   PASS  bench        16 of 16 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  slack        39 of 39 items passed, 414 s
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  rtl          7 of 7 items passed, 1480 s
           note: not a full proof: 1962 of 65411 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_125: 31 passed; not applicable: frozen, levels, faults

The record check found run 28's figures again (setup +0.187 ns, hold +0.079 ns, 90.49 mW).

Extra DRC rules and density
---------------------------

Both ran on the GDS of run 28's layout in the working build (digests equal to the clean
rebuild's), as ``make drc-extra`` and ``make drc-density`` write them: the drc check alone with
``extra_rules = true``, and with ``density = true``, each with its own output folder.

The extra rules passed in 3,999 s: nine report databases with 862 rule categories and no marker,
as on releases 2.0, 1.3 and 1.2.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3999 s

The block has no fill, and the density rules fail on every metal's minimum, as on releases 1.0
to 2.0, within a point of release 2.0's figures (run 25):

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 2498 s
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
                for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table::
   :header-rows: 1

   * - layer
     - density, release 2.2
     - release 2.0 (run 25)
     - minimum
     - 800 um windows below 25%
   * - Activ
     - 35.74%
     - 35.70%
     - 35%
     - (passes)
   * - GatPoly
     - 20.03%
     - 20.12%
     - 15%
     - (passes)
   * - Metal1
     - 32.49%
     - 32.40%
     - 35%
     -
   * - Metal2
     - 18.12%
     - 17.87%
     - 35%
     - 27
   * - Metal3
     - 23.10%
     - 23.35%
     - 35%
     - 21
   * - Metal4
     - 21.81%
     - 21.70%
     - 35%
     - 20
   * - Metal5
     - 14.45%
     - 15.21%
     - 35%
     - 28
   * - TopMetal1
     - 8.44%
     - 8.44%
     - 25%
     -
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25%
     -

No maximum is broken. The chip's fill must bring the block's area to these densities, and the
block's timing was signed off without it.

Not run here
------------

- A build of the one-lane configuration; it is simulated in the block tests only.
- Timing with fill.
