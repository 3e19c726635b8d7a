Slot tag delay rebuilt from markers and counters
================================================

The sign-off power report of the workload run put 4.2 mW of the block's
86 mW in the two tag delay lines of the top, and the synthesis register
report showed why. Every stage held the whole tag and the two lane parity
bits, and all 912 flops were clocked in every cycle.

.. list-table::
   :header-rows: 1

   * - line
     - stages x bits kept
     - flops
     - power (mW)
   * - ``u_tag_lane``
     - 24 x 29
     - 696
     - 3.20
   * - ``u_tag_correction``
     - 8 x 27
     - 216
     - 0.99

Change
------

The new unit ``zel_tag_delay`` replaces both lines (commits 3ae851e and
fbc197a). We looked at what each consumer reads. The correction takes ``k``
and ``y`` in the cycles in which a lane result is valid. The contour writer
takes ``slot`` and the frame flags in every cycle, and the other fields
when its tag gate is open. The grid keeps reading the front's tag directly.
The new unit keeps the delayed tag equal to the old one in every cycle, so
the argument does not depend on those read cycles. The lane parity is the
exception. The old line showed 0 for lane 1 in the first 24 cycles after a
reset, when no lane result can be valid.

- Frame markers go through a 32-stage line of two bits, ``frame_end`` and
  ``frame_start`` or ``frame_short``. A marker never shares a cycle with a
  slot, and ``frame_short`` comes only with ``frame_end``. The line sits
  behind a clock gate that opens while a marker enters or is inside.
- A 10-bit slot counter at each tap gives ``slot`` (k not 0), ``k``,
  ``row_first`` and ``row_last``. The correction's counter starts when the
  front's tag shows slot 24, and the writer's counter starts when the
  correction's shows slot 8. It counts from 1 to 1,022 and then rests at 0.
- The row is loaded at each tap from the front's tag, or from the
  correction's row, at the moment its counter starts. ``y`` is zero
  outside slots. The row registers have clock gates and also an enable, so
  that they hold while test mode opens the gates.
- With two lanes the lane parity is the lane's index and is not delayed.
  A single lane still delays it in a ``zel_delay``.

This is exact because of the front's tag rules (Window and slot tags in the
front chapter). A slot other than k = 1 follows slot k - 1 of the same row
in the previous cycle. A run always completes, and the input unit starts
the next run no less than 1,024 cycles after the last, so slot 24 of a run
enters exactly 23 cycles after its slot 1. Each row register then holds
through the whole run at its tap. A ``clk_pix`` reset clears the front,
both counters and the marker line together, and a ``clk_fab`` reset does
not reach them.

Results
-------

Units synthesis, before (main) and after (0473b6e, which only rewords a
comment of fbc197a):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top-level flops
     - 916
     - 110
   * - top-level cell area
     - 47,167 um2
     - 9,608 um2
   * - all flops
     - 22,302
     - 21,494
   * - total cell area
     - 2,041,626 um2
     - 2,001,271 um2

The flat synthesis:

.. code-block:: text

   before: [FLOW-040] 116684 cells, 22302 of them registers, area 3549498.7
   after:  [FLOW-040] 116172 cells, 21494 of them registers, area 3512258.3

Two of the 808 fewer registers are the front's ``row_last`` flops in the
window and the gradient, which synthesis now removes because nothing reads
that field any more. The row enables cost 549 um2.

- The equivalence check of the synthesized netlist with the RTL passed.
- The sign-off command's lock, design and bench checks passed (11 runs).
- Coverage passed. The branch in which a row register is clocked without
  its enable is not reached, because the bench keeps ``test_mode`` at 0.
- Mutants, standard draw: 28 of 30 caught and 16 of 20 in control logic.
  Two more were proved equivalent and replaced, one of them the marker
  gate's enable stuck at 1.
  The three mutants in the new unit were caught or proved equivalent. The
  six survivors are all in other units:

  .. code-block:: text

     survivor 12 (all): rtl/zel_clock_gate.sv:9: ... test_enable inverted at pin SCE of u_front.u_input.u_pair_gate.u_cell
     survivor 19 (all): rtl/zel_fifo_phase.sv:49: the case match for 'if (peer != STOP) begin' stuck at 0
     survivor 97 (control): rtl/zel_contour.sv:304: u_contour.frame_open is never reset
     survivor 99 (control): rtl/zel_grid.sv:76: u_correct.u_grid.row_start stuck at 1 ...
     survivor 103 (control): rtl/zel_grid.sv:50: 'trigger_column < 6'(NODE_COLUMNS)' stuck at 1
     survivor 106 (control): rtl/zel_contour.sv:323: u_contour.active stuck at 1 ...

- The unit and model tests passed (257), with the new tag delay test (the
  random stream with the gates working and with them open). The DFT tests
  among them ran on a placement of the new netlist (``make place``), whose
  timing with ideal clocks is:

  .. code-block:: text

     clk_pix: worst slack 0.669 ns, TNS 0.000 ns, 0 failing endpoints of 43615
     clk_fab: worst slack 2.880 ns, TNS 0.000 ns, 0 failing endpoints of 835

We also built both tops, old and new, side by side under the bench, and
compared both taps' whole tags in every ``clk_pix`` cycle of all eleven
bench runs. The record port and the other outputs were compared as well.
No cycle differed. The same comparison showed 15,867 differing cycles in
the workload when ``y`` was left unmasked outside slots, while the bench
itself still passed, so the unit test now carries that check.

The equivalence check was also run as a sequential check of the old RTL
against the new netlist, from both resets and with ``test_mode`` and
``scan_enable`` held at 0. It gave no answer within its 1,800 s budget and
found no relation for the 1,227 registers that have no partner. Equality
across the two designs rests on the argument above, the comparison and the
unit test.

Not run
-------

- The clock tree, routing and the power check. The power saved is
  estimated at about 4 mW from the report's 4.6 uW for a flop clocked in
  every cycle, since only the 20 counter flops still are.
- Gate-level simulation.
- The record check of the next full sign-off compares the cell area with
  ``signoff.csv``, and this change moves it by about 1.5 to 2%.
