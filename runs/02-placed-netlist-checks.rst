Checks on the placed netlist: crossings and scan shift
======================================================

The crossing check of the sign-off command and the project's own scan
shift simulation were run on the placed netlist of the trial run. Both found
a fault in the BIST unit's reset, and both faults were fixed in the RTL.

Crossings
---------

``signoff run`` with ``--only size,structure,crossings`` on the placed DEF
of commit 4a0c8d3:

.. code-block:: text

   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 33 s
   FAIL  crossings    1 of 2 items passed, 61 s
           fail unlisted/func: 112 crossings with no [[crossing]] entry: rst_fab_n
           (asynchronous) to u_bist.u_held.stage2 (clk_pix), ...

Besides the FIFO's Gray pointers and reset phases, which only needed their
entries, the raw reset pins reached the clear pins of 144 BIST registers
directly, through a NOR of the two pins. The BIST unit now leaves reset
through its own reset synchronizer once both pins are held, so the pins
reach only synchronizer chains. After the fix (commit 98b42bd):

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 55 s

Scan shift
----------

The scan shift simulation traces the 16 chains in the placed DEF and
shifts a random stream through each in shift mode. On the netlist of commit
98b42bd, chains 7, 10 and 14 failed at BIST registers (first broken links
``u_bist.bist_rdata[28]``, ``u_bist.bist_rdata[6]`` and ``u_bist.enable``);
the other 13 chains passed. The BIST reset is asserted whenever a reset pin
is released, while in test mode every other register needs the pins
released, so no pin setting let every register shift. In test mode the BIST
reset now follows ``rst_pix_n`` (commit 4a9ef5f).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - crossings (func)
     - 112 unlisted, 1 of 2 items
     - 4 of 4 items
   * - scan shift, chains passing
     - 13 of 16
     - 16 of 16
   * - four-state reset check, RTL and netlist
     - RTL pass; netlist failed on ``scan_out``
     - pass (``scan_out`` is chain data, defined only in shift mode)
   * - pass-through in netlist simulation
     - pass, 8,046 samples
     - pass

The four-state check first counted ``scan_out`` as a control output. In
functional mode it shows the last flop of its chain, which is data with no
reset, so it is now listed with the data outputs.

Not covered: the scan simulation is zero-delay, so shift-mode hold is left
to the timing runs after the clock tree.
