Run 16: release 1.1, clean rebuild with the release bars
========================================================

A clean clone of commit 1ffd7c5, with an empty build folder, an empty HOME and no environment
beyond PATH and the kit and flow locations, ran
``make signoff SIGNOFF_ARGS=--release TOOL_CPUS=0-7 TOOL_THREADS=4`` and then ``make digests``.
``make signoff`` builds everything from the RTL (synthesis, floorplan, scan, grid, placement,
tree, routing, ECO, fill, GDS, power sources), runs the project's own checks (routed-design
check, clock figures, link loop, hand-off views and their check, scan shift, four-state reset,
pass-through, equivalence of the routed netlist with the RTL) and then the whole sign-off run
with the release bars. It took 96.8 minutes while other runs shared the machine, and ended:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults

The report holds ``release: true``, and nothing was pending. The record check found every
figure of ``runs/signoff.csv`` (run 15) again: setup +0.523685 ns, hold +0.052723 ns, 78.26 mW,
2,421,725 um2 of cells, die 5,342,172 um2. ``make digests`` found the routed DEF, the routed
netlist and the GDS equal to ``runs/layout.sha256``:

.. code-block:: text

   ad5664c91d92ef8fe0e2dd84bdf74cbd7356396e4915458a9f52c5b2f59b5013  zel.def
   521f2607f1e534d091e25203227eac422f7a3dfa0faacd74487a766e8cdb8e03  zel_final.v
   cd9d3acefa9e51c3170b3228f55f877680d0c27dc87a5be47641c423b2cc9df3  zel.gds

The link loop gave +2.289 ns (slow) and +6.109 ns (fast) over 24 cells, as in run 15, with no
exception on it.

``.ci/run`` on a clean clone of commit d8c07cd, with an empty HOME and a bare PATH (so that
``python3`` is the distribution's, which refuses pip, and the new fallback installs its
``python3-pytest`` and ``python3-numpy``), passed in 63.7 minutes with this rebuild running
beside it: 257 unit and model tests, the sign-off command's lock, design, bench, coverage and
mutant checks, its early checks on the placed design, the routed layout with its own checks,
and the equivalence proof of the routed netlist.

``.ci/run`` on a clean clone of commit 10d3494, alone on the machine, with an empty HOME and a
bare PATH, passed in 55.9 minutes. Release 1.0's CI took 30.1 minutes (run 12); where the
extra time goes was not traced.
