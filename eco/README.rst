ECOs of releases 1.2 and 1.3
============================

These files are the ECOs of the 112 MHz part, kept as they were when they
last ran. Release 1.2 adds ``step_min`` and seeds spare groups by an ECO on
release 1.1's routed database, and release 1.3 adds the removed count by a
metal-only ECO on release 1.2's. The 125 MHz part has both changes in its
RTL and a layout of its own, so nothing here is part of its build or of CI.

They run at commit 683b3e1, from the paths below with ``eco/`` taken off
(``eco/flow/release_eco.tcl`` is ``flow/release_eco.tcl`` there, and the
patches and their configurations stand in ``eco/`` there too). At that
commit ``make release-1.2`` and ``make release-1.3`` build the two
releases, ``make signoff-1.2`` and ``make signoff-1.3`` sign them off, and
``make digests-1.2`` and ``make digests-1.3`` compare them with
``runs/layout-1.2.sha256`` and ``runs/layout-1.3.sha256``. The spare-cell
mapping of release 1.3 is ``tools/spare_map.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``release-1.2.patch``, ``release-1.2.toml``
     - release 1.2's RTL and test change, applied to a copy, and the
       registers that it changes, with its spare groups
   * - ``release-1.3.patch``, ``release-1.3.toml``
     - release 1.3's RTL and test change and the registers that it changes
   * - ``flow/release_eco.tcl``
     - release 1.2's ECO stage on release 1.1's routed database
   * - ``flow/release_metal.tcl``, ``flow/metal_timing.tcl``
     - release 1.3's metal-only stage and its timing of the new cones
   * - ``scripts/eco_patch.py``, ``scripts/eco_design.py``
     - the patched copy and its design file
   * - ``scripts/eco_metal.py``
     - release 1.3's netlist change, mapped onto spare cells
   * - ``scripts/gds_layers.py``
     - the layers that differ between two GDS files
   * - ``signoff/zel_eco.toml``, ``signoff/zel_metal.toml``
     - the sign-off configurations of releases 1.2 and 1.3
   * - ``tests/test_eco_metal.py``, ``tests/test_gds_layers.py``
     - their tests
