Run 12: clean rebuild, the kit's extra DRC rules, metal density and the pins' antenna figures
============================================================================================

The block was rebuilt from the RTL on a new build machine and its layout judged by the kit's
decks beyond the sign-off configuration. No design file changed: the layout is that of sign-off
run 10 (commit 7c2095d).

Clean rebuild with the release bars
-----------------------------------

A clean clone of commit 4b29c88, with an empty build folder and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release`` (synthesis to GDS, the project's own checks with the
views check, then the whole sign-off run). It took 42.4 minutes and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1286 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults

The report holds ``release: true``. The routed DEF and the routed netlist are equal, byte for
byte, to those of a second build of the same sources in the working checkout, and the record
check found every figure of ``runs/signoff.csv`` (run 10) again: setup +0.781093 ns, hold
+0.06629 ns, port skew 0.2398 ns, clock skew 0.4067 ns, slew 68.97 ps, IR drop 0.114%, power
86.15 mW, 142,061 placed cells, utilization 74.33%, mutants 28 of 30 and 16 of 20. The link loop
gave +2.225 ns (slow) and +6.105 ns (fast) over 25 cells, with no exception on it.
``.ci/run`` on a clean clone of commit 7cf8cbf, with an empty HOME, passed in 30.1 minutes.

Antenna figures of the LEF pins
-------------------------------

The abstract's pins carry antenna figures (partial metal, side and cut areas by layer,
diffusion area, gate area and the greatest ratios), written by the place-and-route tool's
abstract writer. The views check now recounts each signal pin's gate and diffusion areas from
the cells on its net in the routed DEF and the antenna areas of those cells' pins in the kit's
cell and SRAM LEFs (commit e658fb6). On the views of this layout:

.. code-block:: text

   PASS lef: 502 signal pins carry antenna figures, 502 with partial metal
   PASS lef: pin gate and diffusion areas equal those recounted from the routed DEF
   PASS views: 0 failures

The whole views check gave 229 PASS lines (227 before, and the two above). Two tests show the
new lines failing on a small block: a pin's gate area 0.01 um2 off its recount, and a pin
without figures. The largest partial metal is on the scan outputs (``scan_out[2]``, 489 um2 on
Metal4 and Metal5), each driven by a cell with at least 0.7 um2 of diffusion.

The kit's extra DRC rules
-------------------------

``make drc-extra`` runs the drc check alone with ``extra_rules = true`` on the GDS of this
layout (the sign-off configuration keeps them off, as a release of over 10,000 cells does).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3568 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules, against 590 in sign-off, with no marker; the extra deck alone took
53 minutes with 6.6 GB.

Metal density
-------------

``make drc-density`` runs the drc check alone with ``density = true``. The block has no fill, and
the rules fail on every metal's minimum:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - minimum
     - 800 x 800 um windows under 25%
   * - Activ
     - 35.62%
     - 35% (max 55%)
     - passes
   * - GatPoly
     - 20.32%
     - 15%
     - passes
   * - Metal1
     - 32.15%
     - 35% (max 60%)
     - none
   * - Metal2
     - 17.48%
     - 35%
     - 27
   * - Metal3
     - 22.09%
     - 35%
     - 23
   * - Metal4
     - 21.45%
     - 35%
     - 20
   * - Metal5
     - 12.54%
     - 35%
     - 28
   * - TopMetal1
     - 8.40%
     - 25% (max 70%)
     - 
   * - TopMetal2
     - 0.00%
     - 25%
     - 

No maximum is broken. TopMetal2 is the chip's layer over the block, so its density can only be
met in the chip. The block is handed over without fill, and the integration notes say what the
chip's fill must bring and that the block's timing has not seen it. Adding fill to the block
would need a fill step in the GDS merge, the decks and LVS on the filled GDS, and extraction
with the fill; none of that was started.
