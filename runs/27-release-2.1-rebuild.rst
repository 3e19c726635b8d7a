Run 27: release 2.1 rebuilt from a clean clone, CI
==================================================

Release 2.1 was signed off in run 26 on the layout of commit d30093f. This run built it again in
a clean clone of commit fb6449e (run 26's record and documents, whose layout inputs are those of
d30093f) and timed CI there.

CI
--

The clone was made in a folder of its own with the locked files in its parent folder, and
``.ci/run`` ran there with an empty HOME and a bare PATH, alone on the machine. It installed pytest
and NumPy from the distribution, built the layout from nothing through the final stage, and
passed in 1,343 s (22.4 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 269 s
   ================== 382 passed, 1 xfailed in 451.88s (0:07:31) ==================
   Verdict: EQUIVALENT (exit 0): ...                       (the layout proof, eight threads)
   PASS  routing      6 of 6 items passed, 715 s
   CI rc=0 seconds=1343

The proof of the routed netlist took about 7 minutes on cores 4 to 11, beside the other parts.

Layout digests
--------------

In the same clone, ``make digests`` built the GDS from the routed DEF and found the DEF, the
routed netlist and the GDS equal to ``runs/layout-2.1.sha256`` byte for byte, so CI's build from
nothing and run 26's working build, which reran from the clock-tree stage on, are the same layout:

.. code-block:: text

   334b80fdca8f358187ffa634698c9c05125550953f00a68cc97a3e8ec902fd24  zel.def
   d939357b9d0e089150fac54e9f0da1d3731902dc958d86de6f9390e4829dc4d0  zel_final.v
   338a78e00828a14400d6d90fdec254565a770072454de482f2126688f4a8f47b  zel.gds

Release bars
------------

Then ``make signoff SIGNOFF_ARGS=--release`` ran in the same clone, alone on the machine. The
project's checks found their inputs built except the views and the pin and clock reports, which
they wrote again; the layout proof's stamp was CI's, so it did not run again. The whole call,
``make digests`` included, ended with status 0 after 2,113 s (35 minutes):

.. code-block:: text

   PASS views: 0 failures
   SCAN PASS: 16 chains, 2776 shifts each
   PASS  bench        16 of 16 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  slack        39 of 39 items passed, 318 s
   PASS  rtl          7 of 7 items passed, 1478 s
           note: not a full proof: 1961 of 65381 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_125: 31 passed; not applicable: frozen, levels, faults

The report holds ``release: true`` and nothing left out, and the record check found run 26's
figures again (setup +0.268 ns, hold +0.076 ns, 89.39 mW).

Not run here
------------

- The kit's extra DRC rules and density rules on release 2.1's GDS.
- A build of the one-lane configuration; it is simulated in the block tests only.
