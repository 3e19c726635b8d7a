Run 22: releases 1.1, 1.2 and 1.3 rebuilt from a clean checkout with the release bars
=====================================================================================

Clean rebuild
-------------

A clean clone of commit 683b3e1 (the commit that holds run 21's figures and release 1.3's
digests), with an empty build folder, an empty HOME and no environment beyond a bare PATH and
the kit and flow locations (``PDK_ROOT``, ``FLOW_HOME``), ran ``make signoff
SIGNOFF_ARGS=--release`` alone on the machine. It built release 1.1 from the RTL, ran its own
checks on the routed netlist and its whole sign-off, then built release 1.2 (the patched copy,
its synthesis, the ECO stage, fill and GDS) and release 1.3 (the second patched copy, its
synthesis, the metal-only ECO stage on release 1.2's final database, fill and GDS), each with
its own checks and its whole sign-off with the release bars:

.. code-block:: text

   signoff run signoff/zel.toml --release
   SIGNOFF PASS zel: 30 passed; not applicable: lock, frozen, levels, faults
   signoff run signoff/zel_eco.toml --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 642 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_eco: 32 passed; not applicable: levels, faults
   signoff run signoff/zel_metal.toml --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 658 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel_metal: 32 passed; not applicable: levels, faults

The make call ended with status 0 after 8,088 s (135 minutes), with no other job on the
machine: release 1.1's GDS after 6 minutes, release 1.2's after 48, release 1.3's after 95;
release 1.2's sign-off ended after 87 minutes and release 1.3's after 135. Each report holds
``release: true`` with nothing pending, and each record check found its run's figures again
(run 15 for ``zel``, run 17 for ``zel_eco``, run 21 for ``zel_metal``). Release 1.3's figures
equal run 21's: setup +0.461 ns, hold +0.050 ns, 78.98 mW, 1,988 of 65,375 compare points of
the rtl check on random cycles, and the same five mutant survivors.

The sign-off command compares the project with the locked files only where the checkout's
parent folder holds them. The clone's parent held none when release 1.1's sign-off ran, so
its lock check read "not applicable". A link to the locked files was put beside the clone,
outside the checkout, before release 1.2's sign-off began, and the lock checks of releases 1.2
and 1.3 passed. Release 1.1's sign-off was then run again
alone in the same clone and build folder, with the same environment, ``signoff run
signoff/zel.toml --release``:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zel: 31 passed; not applicable: frozen, levels, faults

It took 25 minutes, and its figures equal those of the first run in the make call (setup
+0.524 ns, hold +0.053 ns, 78.26 mW).

``make digests``, ``make digests-1.2`` and ``make digests-1.3`` in the same clone found the
routed DEF, the routed netlist and the GDS of all three releases equal to
``runs/layout.sha256``, ``runs/layout-1.2.sha256`` and ``runs/layout-1.3.sha256``:

.. code-block:: text

   release 1.1  ad5664c9... zel.def  521f2607... zel_final.v  cd9d3ace... zel.gds
   release 1.2  9c17721e... zel.def  366ca275... zel_final.v  e0576c0c... zel.gds
   release 1.3  c63e8776... zel.def  822cda9e... zel_final.v  bd76e08b... zel.gds

Release 1.3's GDS had been built once before (run 21); this is its second build, and it is
equal byte for byte. With this run release 1.3 is released: the README declares it as commit
683b3e1, the commit whose clean checkout this run built.

CI
--

``.ci/run`` on a clean clone of commit 7dd735f (this run's record and the README that declares
release 1.3), with an empty HOME and a bare PATH, alone on the machine, passed in 1,642 s
(27.4 minutes; run 21: 29.2). Its pytest run gave 381 passed, 1 skipped and 1 expected
failure: the skip was the one-lane form of the removed count's ``both_lanes`` unit test, which
now checks one candidate a slot with one lane in place of the skip (commit 9508d2f), and the
expected failure is the plan's 129-cycle read bound (run 20).

What is open
------------

- The two hand-made faults of the count that survive the block bench, and the plan's read bound
  of 129 cycles, stand as run 20 gives them.
- The block has no metal fill (run 21 gives the density figures of release 1.3).
