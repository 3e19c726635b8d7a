Run 18: where the time of CI goes, and CI in parallel parts
===========================================================

CI aims at 30 minutes. Release 1.0's took 30.1 minutes (run 12) and release 1.1's 55.9 (run 16),
with the same ``ci`` target. We timed each step of ``make ci`` on release 1.1's design, rebuilt
release 1.0's layout to compare the stages that grew, and ran the parts of CI side by side.

What was run
------------

Every run below had four cores (``TOOL_CPUS=8-11``, ``TOOL_THREADS=4``), and the tests and the
sign-off command were pinned to the same four cores, which CI does not do. Short simulations of
other work shared these cores at times, so a figure can be off by some tens of seconds.

- Each step of ``make ci`` alone, one after the other, on commit 47c467f (release 1.1's design
  with the release 1.2 targets), timed with ``/usr/bin/time -v``.
- ``.ci/run`` on a clean clone of commit 47c467f.
- Release 1.0 (commit 87f7981) in a clean clone: synthesis to the final stage and
  ``make equiv-layout``. Its sign-off command runs and tests were not repeated.
- ``.ci/run`` on a clean clone of commit 6509e5c, the parallel ``ci`` target, then
  ``make digests`` in the same clone.
- Release 1.1's RTL synthesized for speed instead of area, laid out to the final stage and
  proved equal to the RTL, to tell which change of release 1.1 slowed the proof.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1, min
     - peak memory, GB
     - release 1.0, min
   * - synthesis (flat netlist and units build)
     - 0.92
     - 1.09
     - 0.85
   * - floorplan, scan, power grid
     - 0.04
     - 0.22
     - 0.05
   * - placement
     - 0.33
     - 1.20
     - 0.51
   * - floorplan and scan check
     - 0.12
     - 0.33
     - not run
   * - unit and model tests (257)
     - 2.17
     - 0.85
     - not run
   * - sign-off lock, design, bench, coverage, mutants
     - 8.36
     - 1.06
     - not run
   * - early sign-off on the placed design
     - 1.47
     - 0.83
     - not run
   * - clock trees and repair
     - 1.40
     - 5.28
     - 1.24
   * - routing
     - 1.35
     - 6.83
     - 1.19
   * - ECO stage
     - 0.39
     - 4.11
     - 0.38
   * - fill and final views
     - 0.35
     - 3.68
     - 0.28
   * - routed-design check, clock figures, link loop
     - 0.46
     - 2.55
     - not run
   * - scan shift, four-state reset, pass-through on the routed netlist
     - 0.37
     - 0.88
     - not run
   * - sign-off placement, macros, grid, routing, antenna
     - 8.82
     - 6.51
     - not run
   * - equivalence of the routed netlist with the RTL
     - 13.11
     - 5.07
     - 7.19
   * - sum of the steps
     - 39.67
     -
     -

``.ci/run`` on the clean clone of 47c467f passed in 38.9 minutes (2,335 s), close to the sum of
the steps. The 55.9 minutes of run 16 were not seen again on four pinned cores; that run had
the tests and the sign-off command unpinned and a bare ``PATH``, and its stage times were not
kept.

Where the time went
-------------------

The equivalence proof of the routed netlist is the one stage that grew by more than a few
tens of seconds. Release 1.0's proof took 430 s of wall time and 884 s of CPU with a 3.0 GB
peak, and release 1.1's took 786 s and 2,526 s of CPU with 5.4 GB, on 21,368 registers of the
reference against 22,744. In both, the synthesis stages given as guidance left about 1,140
compare points (1,141 and 1,148) undecided, the first of them the partial sums of the moment
lanes, so the guidance did not get worse. The proof searches harder on release 1.1's netlist.
The cause is synthesis for area (commit e8e679f). Release 1.1's RTL synthesized for speed, as
release 1.0 was, and laid out by the same flow, was proved in 217 s of wall time and 478 s of CPU
with a 3.3 GB peak, on the same 21,368 registers. The register sharing of the moment lanes
(commit 38cfeec) is in both netlists, so it is not the cause. Going back to the speed goal would
give back 48,000 um2 of cells and change release 1.1's layout, so it is not proposed.

The other stages of the flow differ by less than 0.2 minutes each. The mutant check took 434 s
in the clean clone and 501 s in the step run of the same commit, so differences of that size in
the sign-off command's checks are within the spread between runs. Those checks and the tests
were not run on release 1.0 here.

The layout sign-off checks spend about 530 s in the routing check, which ran six router DRC
passes of about 85 s each, one after the other. The unit and model tests take 2.2 minutes, of
which the committed cases against their generator (18 s), the scan shift tests on the placed
design (38 s) and the reset case (13 s) are the largest.

CI in parallel parts
--------------------

The checks of the sequential target do not wait on each other. The sign-off command's RTL checks
need no build; the tests, the floorplan check and the early sign-off need the placed design;
the routed checks, the layout sign-off checks and the equivalence proof need the final netlist.
``make ci`` now runs these as parts under one make, three at a time (``CI_JOBS``), with the
proof listed first because it is the longest. Every check of the sequential target is kept,
and each sign-off run has its own output folder.

.. list-table::
   :header-rows: 1

   * - part
     - start, min
     - end, min
   * - synthesis to placement
     - 0.0
     - 2.7
   * - sign-off RTL checks
     - 0.0
     - 11.3
   * - early sign-off
     - 2.7
     - 5.7
   * - tests
     - 2.8
     - 7.5
   * - clock trees, routing, ECO, final
     - 5.7
     - 12.2
   * - routed checks, clock figures, link loop
     - 12.2
     - 13.7
   * - equivalence proof
     - 12.2
     - 26.1
   * - layout sign-off checks
     - 12.2
     - 26.5

``.ci/run`` passed in 26.5 minutes (1,592 s) against 38.9, with a peak of 11.8 GB for all the
processes of the run. ``make digests`` on the same build gave the digests of
``runs/layout.sha256``. On four cores the parts slow each other: the clock tree stage took 3.5
minutes against 1.4 alone, and the proof 13.9 against 13.1.

The units synthesis, which only counts cells by unit, now has a target of its own, so the flow
no longer waits for it. It took 51 s of the 98 s synthesis step of the parallel run. ``.ci/run`` on a clean clone of
commit f726d5b passed in 28.7 minutes (1,720 s), with a peak of 11.4 GB. The other parts were
slower in that run (the tests 5.4 minutes against 4.7, routing 3.0 against 2.3), so the saving
is within the spread between runs on shared cores.

Room for release 1.2
--------------------

The release 1.1 parts use about 118 minutes of CPU, so on four cores CI stays near 26 minutes
and leaves about 3.5 minutes for release 1.2, which needs its own synthesis, ECO stage and
equivalence proof (about 13 minutes alone). With each part on cores of its own, the longest
chain is synthesis to the final stage (4.8 minutes) and the proof (13.1), about 18 minutes.
Release 1.2's chain, from release 1.1's ECO stage at about 4.4 minutes through its own ECO and
final stages to its proof, would end at about 19 minutes, which leaves about 11 minutes. That
needs about twelve cores for CI (``TOOL_CPUS`` wider, ``TOOL_THREADS`` still 4, as run 16 built
the same layout on eight cores); it was not tried.

Not done
--------

- The tests were not run with several workers: two test files build in one folder
  (``build/fifo``), and in the parallel target the tests end before the final stage.
- The sign-off command's checks and the tests were not timed on release 1.0.
- No setting of the equivalence check was found that keeps its claim and shortens it. A search
  limited to registers that moved gave no answer on release 1.1's netlist.
