Integration notes
=================

These notes are for the chip's integration of the ``zel`` block. The ports
and their behaviour are in :doc:`interface`, and the physical plan is in
:doc:`floorplan`. There are two parts: release 2.2, the 125 MHz speed grade,
and release 1.3, the 112 MHz part. Release 2.2 replaces release 2.1, which
replaced release 2.0, the first 125 MHz release. Release 2.2 is commit
67638ca, rebuilt from a clean clone with the release bars in run 29.
Figures come from release 2.2's sign-off run 28 in the run records (layout of commit 446d91d) unless
a row names another source. Release 2.1's figures are in its sign-off run
26 (layout of commit d30093f, release commit fb6449e), release 2.0's in its
sign-off run 24 (layout of commit 03e5c98), and release 1.3's in its
sign-off run 21 (layout of commit e6ac135) and in these notes at commit
683b3e1.

Release 2.2 against release 2.1
-------------------------------

Release 2.2 mends release 2.1's contour writer, which could judge a frame
cut by a packet a few pairs after pair 3 of its row 6 with the next
frame's step-height floor, when the next frame's start word followed the
packet within 34 cycles. It is a new layout in release 2.1's outline. For a
chip team:

- Function: every frame's candidates are judged with the floor, the
  threshold and the region that its own frame-start word loaded
  (interface notes, Registers). Release 2.1 lost or wrongly wrote the
  candidates of such a cut frame. Every other frame gives the words that it
  gives in release 2.1, and every committed bench case gives the same
  words. Ports, registers, record formats, latencies and the pass-through
  are unchanged.
- Outline, pins and pin order: unchanged (``make check-pins``). The base
  layers are new, so the chip takes release 2.2's GDS and views whole.
- Timing models: ``make compare-models-2.1`` compares release 2.2's
  Liberty with release 2.1's (commit fb6449e). Pins and arcs are the same;
  the values are those of a new layout. At the slow corner, taking each
  table's value at the smallest slew and load: the ``clk_pix`` tree path is
  1.31 to 2.21 ns (was 1.23 to 2.33 ns) and ``clk_fab``'s 1.18 to 1.96 ns
  (was 1.01 to 1.97 ns); ``pix_*`` setup is -1.03 to -0.76 ns (was -0.75
  to -0.58 ns) and ``pass_in_*`` setup -1.36 to -0.94 ns (was -0.83 to
  -0.03 ns), with 1.07 to 1.50 ns of hold (was 0.22 to 1.01 ns);
  ``rec_data`` leaves 2.37 to 3.72 ns after ``clk_fab`` (was 2.13 to
  3.52 ns), ``rec_valid`` 3.73 to 4.03 ns (was 3.19 to 3.40 ns),
  ``pass_out_data`` and ``pass_out_byte_enable`` 2.55 to 5.04 ns (was 2.57
  to 4.82 ns), ``pass_out_valid`` 3.93 to 4.22 ns (was 4.34 to 4.71 ns),
  ``bist_rdata`` 2.83 to 3.78 ns, and ``rec_ready`` needs 2.71 to 2.78 ns
  of setup (was 2.58 to 2.63 ns). The ``clk_pix`` minimum period of the
  model is 7.152 ns. The ``pass_in_*`` inputs need about 0.5 ns more hold
  than in release 2.1, inside their budget: their worst hold slack in
  sign-off is +0.079 ns, the block's least. The hand-off views, netlists,
  SPEF and constraints hold for release 2.2's layout only.
- Clock trees: the pass-through registers' ``clk_pix`` comes within
  0.126 ns of the mean at the slow corner (0.288 ns in release 2.1), and
  the arrivals at the flops span 0.258 ns (0.472 ns).
- Spare cells: the same 155 groups on the 147 um grid, at new places in
  ``doc/spare_cells.csv``, every spare flop on a free-running ``clk_pix``
  leaf.
- Power, clock trees and margins: the figures below (run 28).

Release 2.1 against release 2.0
-------------------------------

Release 2.1 (commit fb6449e, runs 26 and 27) mends release 2.0's front, which could lose frame markers, or
deliver every later frame's markers one event late, after a frame restarted
right behind a capped row or a run of frame starts a few cycles apart. It
is a new layout in release 2.0's outline. For a chip team:

- Function: a frame that ends before it presents a slot, that is before
  pair 3 of its row 6 has been taken, has no markers and no records
  (interface notes, Malformed input). Release 2.0 wrote a short frame-end
  marker for some such frames. Every frame with slots gives the words that
  it gives in release 2.0, and every committed bench case gives the same
  words. Registers, record formats, latencies and the pass-through are
  unchanged.
- A frame's start reaches the contour writer when its first run begins, so
  a frame whose first word follows a reset is delivered clean (interface
  notes, Resets).
- Outline, pins and pin order: unchanged (``make check-pins``). The base
  layers are new, so the chip takes release 2.1's GDS and views whole.
- Output pins: each output's buffer now drives its pin alone. In release
  2.0, 141 inputs inside the block read output pin nets behind their
  buffers (112 scan inputs, 5 register data inputs and 24 gate inputs), so
  the chip's load and coupling on those wires reached inside the block.
- Timing models: ``make compare-models-2.0`` at commit fb6449e compares
  release 2.1's Liberty with release 2.0's (commit cb10021). Pins and
  arcs are the same; the values are those of a new layout. At the slow
  corner, taking each table's value at the smallest slew and load: the
  ``clk_pix`` tree path is 1.23 to 2.33 ns (was 1.13 to 2.03 ns) and
  ``clk_fab``'s 1.01 to 1.97 ns (was 1.27 to 2.21 ns); ``pix_*`` setup is
  -0.75 to -0.58 ns (was -0.82 to -0.45 ns) and ``pass_in_*`` setup -0.83
  to -0.03 ns (was -0.88 to +0.09 ns) with 0.22 to 1.01 ns of hold;
  ``rec_data`` leaves 2.13 to 3.52 ns after ``clk_fab`` (was 2.59 to
  3.86 ns), ``rec_valid`` 3.19 to 3.40 ns, ``pass_out_data`` and
  ``pass_out_byte_enable`` 2.57 to 4.82 ns (was 2.30 to 4.21 ns),
  ``pass_out_valid`` 4.34 to 4.71 ns (was 3.12 to 3.28 ns, see Open items),
  ``bist_rdata`` 2.92 to 3.93 ns, and ``rec_ready`` needs 2.58 to 2.63 ns
  of setup (was 1.85 to 1.92 ns). The ``clk_pix`` minimum period of the
  model is 7.037 ns. The hand-off views, netlists, SPEF and constraints
  hold for release 2.1's layout only.
- Spare cells: the same 155 groups on the 147 um grid, at new places in
  ``doc/spare_cells.csv``, every spare flop on a free-running ``clk_pix``
  leaf.
- Power, clock trees and margins: those of run 26 in the README's table
  of the releases.

Release 2.0 against release 1.3
-------------------------------

Release 2.0 does what release 1.3 does, at 125 MHz: ``clk_pix`` runs at
8.000 ns for a sensor of 250 Mpixel/s (1,216 cycles a row, 1,536 rows,
66.9 frames/s), and ``clk_fab`` stays at 75 MHz. It is a new set of base
layers, in release 1.3's outline. For a chip team:

- Outline, pins and pin order: unchanged. Every signal pin has release
  1.3's layer, place and size, and the supply straps and landing points are
  the same (``make check-pins`` compares the pin tables below with the
  routed DEF). A chip floorplan that holds release 1.3 takes release 2.0
  unchanged.
- Function, registers, record formats, latencies: those of release 1.3. No
  latency changed, and the pass-through keeps exactly two ``clk_pix``
  cycles. Every bench run gives release 1.3's words at ``+period_ns=8.0``.
- Clock and port budgets: the percentages stay; the ``clk_pix`` figures
  follow the period (Timing at the boundary).
- The fabric must take a record in 35.1% of its ``clk_fab`` cycles to keep
  pace with a long band of capped rows, against 31.4% at 112 MHz (the
  specification, Clock ratio). A fabric that is always ready loses no
  record.
- Power on the ``workload`` run rises from 78.98 to 87.76 mW (typical
  corner), 16.11 mW of it in the clock trees and gates.
- Clock trees: ``clk_pix`` reaches the flops earlier (mean 1.909 ns at the
  slow corner, against 2.212 ns), and ``clk_fab`` later (2.114 ns, against
  1.856 ns). The chip balances its sinks against the figures below.
- Timing models: ``make compare-models`` compares release 2.0's Liberty
  with release 1.3's, which it builds from commit 683b3e1. Pins and arcs are
  the same; the values are those of a new layout. At the slow corner,
  taking each table's value at the smallest slew and load: the ``clk_pix``
  tree path is 1.13 to 2.03 ns (was 1.44 to 2.40 ns) and ``clk_fab``'s 1.27
  to 2.21 ns (was 1.00 to 1.96 ns); ``pix_*`` setup is -0.79 to -0.47 ns
  (was -1.42 to -1.17 ns) and ``pass_in_*`` setup -0.88 to +0.07 ns (was
  -1.42 to -1.16 ns) with 0.06 to 1.00 ns of hold; ``rec_data`` leaves
  2.62 to 3.86 ns after ``clk_fab`` (was 2.18 to 3.08 ns), ``rec_valid``
  3.38 to 3.44 ns, ``pass_out_*`` 2.32 to 4.21 ns (was 2.73 to 4.83 ns),
  ``bist_rdata`` 2.89 to 3.41 ns, and ``rec_ready`` needs 1.85 ns of setup
  (was 2.89 ns). The ``clk_pix`` minimum period of the model is 7.135 ns.
  The hand-off views, netlists, SPEF and constraints hold for release 2.0's
  layout only.
- Spare cells: 155 new groups (the kinds of release 1.2's) on a 147 um
  grid, and every spare flop sits on a free-running ``clk_pix`` leaf
  (``make spare-clocks``), so a metal-only fix needs no clock pin moved.
  ``doc/spare_cells.csv`` lists release 2.0's cells.
- The 250 Mpixel/s rests on sign-off setup of at least zero at 8.000 ns
  at both corners (run 24: +0.213 ns at the slow corner). The bench prints
  the rate from its own stimulus and its gate-level runs carry no delays,
  so it cannot show the rate itself.

What changed against release 1.2
--------------------------------

Release 1.3 changes release 1.2 in metal alone, with release 1.2's spare
cells (sign-off run 21, layout of commit e6ac135). It is the 112 MHz part,
commit 683b3e1, whose clean checkout rebuilt releases 1.1, 1.2 and
1.3 with the release bars to SIGNOFF PASS and to their committed digests in
run 22. The make targets named in this section are those of that commit.
For a chip team:

- The row marker's bits 10:0 carry ``removed``, the candidates of the
  frame that the step floor removed since the frame's previous row marker
  (saturating at 2,047); bits 15:11 stay zero. Releases 1.1 and 1.2 keep
  bits 15:0 of the row marker zero. :doc:`interface` gives the field by
  release, and the specification (Removed count) its rules. The register
  map, the ports, every other field, the latencies and the pass-through
  are those of release 1.2.
- Masks: Metal1 to Metal5 and Via1 to Via4 change; no layer below Metal1
  and neither TopMetal1, TopMetal2 nor their vias (``make
  gds-compare-1.3``, ``build/zel13/final/gds_layers.csv``). Every cell of
  release 1.2, fillers included, keeps its master, place and orientation,
  so a chip that has taped out release 1.2 takes release 1.3 on those nine
  masks.
- No pin, pin order, outline, supply strap or landing point changes.
- Timing models: ``make compare-models-1.3`` compares release 1.3's
  hand-off Liberty with release 1.2's arc by arc. Pins and arcs are the
  same. What moved: the ``clk_pix`` minimum period by +0.208 ns (the
  block's worst internal path at the slow corner, which the new logic
  now sets); ``rst_pix_n``'s setup to ``clk_pix`` in the shift models by
  +1.91 ns at the slow corner (the new flops hang on the reset tree's
  copies); the output transition of ``rec_data[50]`` by up to +0.18 ns
  and of a few other ``rec_data`` and ``bist_rdata`` bits by less, at the
  tables' largest loads, and the wire capacitance of ``rec_data[49]`` by
  +0.025 pF, from nets that the router took up again beside the new
  wires; everything else by less than 10 ps. The hand-off views,
  netlists, SPEF and constraints are new for release 1.3 and hold for its
  layout only.
- Spare cells: release 1.3 uses 187 of the 1,224 cells (30 flops, 157
  gates) in 41 groups around the contour writer, between x = 552 and
  1,609 um and y = 525 and 1,716 um; 112 groups are untouched.
  ``doc/spare_cells.csv`` marks each used cell with what it holds. Left
  for a later fix: 123 flops, 121 inverters, 123 NAND2, 116 NOR2, 117
  AOI21 and 131 MUX2 (the table's counts; a NAND2 or NOR2 also serves as
  an inverter). Used spare flops keep their cell names; their output nets
  carry the registers' names.

What changed against release 1.1
--------------------------------

Release 1.2 adds one configuration register and seeds spare cells, by an ECO
on release 1.1's routed database. For a chip team:

- Register 5 of a register packet is ``step_min`` (10 bits, in the record's
  step units of 4 grey levels, reset 0). A candidate whose step height is
  below the floor of its frame is dropped before it is numbered. Release 1.1
  skips address 5, so software that writes it must know the release; the
  register map by release is in :doc:`interface`. At a floor of 0 the block
  writes exactly what release 1.1 writes.
- No pin, pin order, layer, outline, supply strap or landing point changes.
  Every cell of release 1.1 keeps its place, size and orientation; 1,612
  cells are added in free sites, and 2,192 nets are routed again.
- The ports' timing, the clock insertion delays and the power are within a
  few picoseconds and 0.5 mW of release 1.1's (the table below). The
  hand-off views are new and hold for release 1.2's layout only: the
  timing models, netlists and SPEF include the new cells, and the hand-off
  constraints name registers of its netlist.
- 153 groups of spare cells sit in free sites over the core, for a later
  fix in metal alone (below).

Spare cells
-----------

Each group holds an inverter, a NAND2, a NOR2, an AOI21 (``a21oi``), a MUX2,
a scan flop (``sg13g2_sdfrbpq_1``), a tie-low and a tie-high cell, eight
cells of 125 um2 in all. In releases 2.0 to 2.2 the 155 groups lie on a grid of
147 um over the core, two rows clear of the macros' 12 um halos and of the
pass-through corridor; ``doc/spare_cells.csv`` gives every cell with its
position (written by ``scripts/spare_table.py`` from the routed DEF, ``make
spare-table``). Release 1.2's 153 groups lay on a 149 um grid, and release
1.3 used 187 of their cells.

- Names are ``spare_NNN_KIND`` (for example ``spare_017_nand2``), so that an
  ECO script finds them with ``get_cells spare_*`` or by the group number.
- The gates' inputs are tied, the MUX2's to the group's tie-high and the
  others to its tie-low, and their outputs are open. They carry
  ``dont_touch``, so that a repair leaves them alone.
- Each spare flop has its data and reset on the tie-high, takes
  ``scan_enable`` from its buffer tree, and sits in a scan chain, so the
  scan and clock checks hold for it. In releases 2.0 to 2.2 its clock comes from a
  free-running leaf of ``clk_pix``, since its clock pin joined the port net
  before the trees were built (155 flops on 137 leaves in the trial build).
  In release 1.2, 8 hung on the free-running tree and 145 behind clock
  gates.
- A metal-only fix takes the gates and flops it needs from the nearest
  groups, disconnects their inputs from the ties, connects them to the
  fix's nets and routes again; a spare flop used in the function stays in
  its chain. The base layers then stay as they are. In releases 2.0 to 2.2 no spare
  flop's clock pin must move for a ``clk_pix`` register; a ``clk_fab``
  register would need one.

What changed against release 1.0
--------------------------------

Release 1.1 does what release 1.0 does, with the same ports, formats,
latencies, clocks, budgets and pin edges. For a chip team:

- The outline is smaller: 1,886.88 x 2,831.22 um (5,342,172 um2) in place
  of 1,932.48 x 2,899.26 um (5,602,762 um2), 45.60 um narrower and 68.04 um
  lower. Every pin and every supply strap has a new position (the tables
  below), and a chip floorplan made for release 1.0 must be redrawn.
- The pins keep their edges and layers. ``pix_*`` stay 120 um long centred
  on mid-height of the west edge (now 1,355.61 to 1,475.61 um),
  ``pass_in_*`` and ``pass_out_*`` at the south end of the west and east
  edges, ``rec_*`` at the FIFO channel of the east edge (762.31 to
  878.74 um), and the clock, reset, scan, test and BIST pins in the north
  gap (871.12 to 1,452.56 um).
- The TopMetal1 supply straps keep their pitch of 75.6 um; there are 25 of
  each net, with 475 landing points each.
- Power at the ``workload`` run falls from 86.2 to 78.3 mW, 14.9 mW of it in
  the clock network (17.5 in release 1.0).
- The clock trees reach the flops slightly earlier (``clk_pix`` mean
  2.202 ns in place of 2.222 ns at the slow corner, ``clk_fab`` 1.850 ns in
  place of 1.966 ns); the chip balances its sinks against the new figures
  below and the new timing models.
- The block keeps less margin: setup +0.524 ns (was +0.781 ns), hold
  +0.053 ns (was +0.066 ns).
- All hand-off views are new and hold for release 1.1's layout only; the
  hand-off constraints name registers of its netlist.

Placement and pins
------------------

The block is a rectangle of 1,886.88 x 2,831.22 um, with its long edges on
the west and east. It sits between the sensor interface on the west and the
frame store on the east.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, mid-height
     - ``pix_*``
   * - west, south end
     - ``pass_in_*``
   * - east, south end
     - ``pass_out_*``
   * - east, at the FIFO channel
     - ``rec_*``
   * - north, middle
     - ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``, ``bist_*``

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north edge. The tables below are written from the routed DEF and the
sign-off IR sources by ``scripts/pin_table.py``
(``python3 scripts/pin_table.py build/zel/final/zel.def doc/pins.rst
--sources signoff/zel.power.toml``).

.. include:: pins.rst

Routing over the block
----------------------

The abstract closes every layer that the block uses, Metal1 to TopMetal1,
over the whole die except at the pins. The chip may route over the block on
TopMetal2 only. TopMetal1 holds the block's supply straps, which are its
supply pins, so the chip puts no wire of its own on TopMetal1 above the
block. Signal pins are reached at the die edge on their own layer.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` join it inside the block. The supply pins are the
TopMetal1 straps of the supply pins table, which run north to south over the
whole height. The chip's TopMetal2 straps must land on every strap at least
every 150 um along it. Sign-off feeds the block at the landing points of the
table above, which ``flow/power_sources.py`` places from the routed DEF.

The static drops of the chip and the block add. The block's share of the 3%
limit on each rail is its own drop from the landing points, and the chip's
grid from its supply pads to the landing points may take the rest. Both are
in the table of signed-off figures below.

Signed-off figures
------------------

Release 2.2's figures; those of releases 1.3 and 2.1 are in the README's
table of the releases.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - figure
     - value
     - source
   * - static drop on VDD from the landing points, the block's share
     - 0.152% (1.83 mV)
     - sign-off run 28
   * - static drop on VSS from the landing points, the block's share
     - 0.109% (1.31 mV)
     - sign-off run 28
   * - left to the chip's grid, VDD and VSS
     - 2.848%, 2.891%
     - 3% less the block's share
   * - power on the bench run ``workload`` at 8.000 ns, typical corner
       (1.2 V, 25 C)
     - 90.49 mW
     - sign-off run 28
   * - ``clk_pix`` insertion delay at the flops, slow corner: least, mean,
       greatest
     - 2.019, 2.116, 2.277 ns
     - ``make clock-report``, run 28
   * - ``clk_pix`` insertion delay at the flops, fast corner
     - 0.847, 0.893, 0.980 ns
     - ``make clock-report``, run 28
   * - ``clk_pix`` insertion delay at the SRAM clock pins, slow and fast
       corner (mean)
     - 1.521 ns, 0.637 ns
     - ``make clock-report``, run 28
   * - ``clk_fab`` insertion delay at the flops, slow corner: least, mean,
       greatest
     - 1.833, 1.955, 2.054 ns
     - ``make clock-report``, run 28
   * - ``clk_fab`` insertion delay at the flops, fast corner
     - 0.808, 0.880, 0.942 ns
     - ``make clock-report``, run 28
   * - ``clk_fab`` insertion delay at the FIFO macros' port B, slow and fast
       corner
     - 1.318 ns, 0.545 ns
     - ``make clock-report``, run 28
   * - port registers against the mean arrival, ``clk_pix`` and ``clk_fab``,
       slow corner
     - 0.126 ns, 0.117 ns (limit 0.5 ns)
     - sign-off run 28

Timing at the boundary
----------------------

Every port budget counts from the mean clock arrival at the block's
registers, so the chip balances its own sinks of each clock against the
insertion delay above. The timing models give the shortest and longest tree
paths at each clock pin. The functional budgets, from the block's
constraints, with the 125 MHz part's figures at 8.000 ns and release 1.3's
at 8.928 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - ports
     - clock
     - share of the period
     - releases 2.0 to 2.2
     - release 1.3
   * - ``pix_valid``, ``pix_frame_start``, ``pix_row_start``, ``pix_data``
     - ``clk_pix``
     - arrival 40%
     - 3.200 ns
     - 3.571 ns
   * - ``pass_in_*``
     - ``clk_pix``
     - arrival 45%
     - 3.600 ns
     - 4.018 ns
   * - ``pass_out_*``
     - ``clk_pix``
     - required 45%
     - 3.600 ns
     - 4.018 ns
   * - ``rec_ready``
     - ``clk_fab``
     - arrival 50%
     - 6.667 ns
     - 6.667 ns
   * - ``rec_valid``, ``rec_data``
     - ``clk_fab``
     - required 50%
     - 6.667 ns
     - 6.667 ns
   * - ``bist_enable``, ``bist_select``, ``bist_addr``, ``bist_wdata``,
       ``bist_write``, ``bist_read``
     - ``clk_pix``
     - arrival 40%
     - 3.200 ns
     - 3.571 ns
   * - ``bist_rdata``
     - ``clk_pix``
     - required 40%
     - 3.200 ns
     - 3.571 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_pix``
     - arrival and required 40%
     - 3.200 ns
     - 3.571 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fab``
     - arrival and required 40%
     - 5.333 ns
     - 5.333 ns
   * - ``scan_enable``, ``test_mode``
     - both
     - arrival 40% of each
     - 3.200, 5.333 ns
     - 3.571, 5.333 ns
   * - ``rst_pix_n``, ``rst_fab_n``
     - none
     - half a ``clk_pix`` period from the pin to the reset synchronizers,
       not timed for hold
     - 4.000 ns
     - 4.464 ns

Minimum delays are zero. The budgets assume that each data input is driven
by ``sg13g2_buf_4`` and each clock by ``sg13g2_buf_8``, and that each output
drives 20 fF. The setup uncertainty is 3% of the period (0.240 ns on
``clk_pix`` at 125 MHz, 0.268 ns in release 1.3, and 0.400 ns on
``clk_fab``) and the hold uncertainty 0.05 ns. The ``pass_out_*`` budget
counts from the mean ``clk_pix`` arrival at the block's registers, so the
insertion delay cancels and the block keeps about 8.000 - 3.600 - 0.240 =
4.16 ns from its stage-2 registers' clock to the pins, plus the 0.1 ns lead
that the stage-2 registers are asked for; the flat block gives those paths
+0.958 ns of setup slack at the slow corner (sign-off run 28, least at
``pass_out_data[115]``). In the scan shift mode both clocks run at 40 ns
and every budget is 40% of it. The two clocks are
asynchronous, and only the record FIFO and the reset hand-shake cross
between them, inside the block.

Pass-through
------------

``pass_out_*`` in ``clk_pix`` cycle t equals ``pass_in_*`` in cycle t-2, so
the latency is exactly two ``clk_pix`` cycles. The two register stages have
no reset and no clock gate, so the pixel packer and the DDR controller can
budget the two cycles whatever the locator's state, in reset too. Stage 1 is
placed 40 um inside the west core edge and stage 2 40 um inside the east
edge, both in the corridor along the south edge, next to their pins. The
ports keep 45% of the period on each side (table above). Every RTL bench run
and the simulation of the routed netlist show the two cycles.

Resets and bring-up
-------------------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock. The BIST unit has a third
two-flop synchronizer on ``clk_pix``, released only while both pins are low.
The minimum lengths are those of the interface notes (Resets):

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - reset
     - synchronizer
     - minimum pin low time
     - after the pin rises
   * - ``rst_pix_n``
     - two flops on ``clk_pix``
     - one ``clk_pix`` cycle, ``clk_pix`` running
     - released on the second ``clk_pix`` edge; the first pixel word taken
       is the one sampled on the third
   * - ``rst_fab_n``
     - two flops on ``clk_fab``
     - one ``clk_fab`` cycle, ``clk_fab`` running
     - released on the second ``clk_fab`` edge
   * - both
     -
     - one cycle of each clock, overlapping
     - the record port runs again within 10 ``clk_pix`` plus 10
       ``clk_fab`` cycles after the later release

The bring-up sequence:

#. Start both clocks with ``test_mode`` and ``scan_enable`` at 0, and hold
   both reset pins low together for at least one cycle of each clock.
#. Release the resets, in either order.
#. Send a register packet and a full grid packet before the first frame.
   The GRID memory holds no defined offsets after power-up or after BIST.
#. Stream frames. Records flow once the record port runs.

``test_mode`` may change only while both reset pins are low, as the
interface notes' Test mode and scan section gives. After a scan test both
resets must be asserted together before the record port is used.

BIST
----

A chip tester reaches port A of all twelve macros through the BIST port,
with ``clk_pix`` running and both reset pins low. ``clk_fab`` is not used by
BIST. The spacings of each step are those of the interface notes (BIST
port).

#. Hold both reset pins low, with ``test_mode`` and ``scan_enable`` at 0.
#. Raise ``bist_enable`` after the wait that the interface notes give.
#. For each macro (``bist_select`` 0 to 11), write and read its words with
   the tester's march, one request per cycle. LS0 to LS6 and GRID have
   1,024 words, FIFO0 and FIFO1 512 and LINK0 and LINK1 256. Each read's
   word appears on ``bist_rdata`` a fixed number of cycles after the request
   and stays until the next read's word.
#. Lower ``bist_enable`` and keep every request low.
#. Release the resets after the wait that the interface notes give, with
   both clocks running.
#. Write the grid table again before the first frame.

BIST has no path to port B of FIFO0 and FIFO1, which is read on
``clk_fab``. A functional test covers it: stall the fabric, fill the FIFO
with a dense frame, and drain it through the record port with random
``rec_ready``, so every one of the 512 addresses is read through port B. The
bench run ``bist`` does this.

Hold margin inside the block
----------------------------

The worst hold slack of release 2.2 is +0.079 ns at the fast corner
(1.32 V, -40 C), from the pass-through input ``pass_in_data[16]`` into its
first register, against the input's budget, in sign-off run 28. At the
slow and typical corners the least hold is that of a grid node's data
register into GRID's data pin (``u_front.u_input.grid_data[11]`` to
``A_DIN[11]``, +0.134 ns typical). Release 2.1
had +0.076 ns (grid node data into GRID), release 2.0 +0.057 ns (the BIST's
address into LS6) and release 1.3 +0.050 ns (FIFO0's read register into
the FIFO's held data).
It is counted after the constraints' hold uncertainty of 0.05 ns. The SRAM
clock pins come about 0.6 ns ahead of the registers for the read paths,
which makes the paths into the macros the tightest hold paths; the other
register paths keep more.

Flat timing at the chip reads a block's internal hold a few picoseconds
worse than the block alone. The chip's tree above the clock pins is common
to launch and capture, so its delay cancels and its derate is removed as
reconvergence pessimism. Only the slew at the clock pins and the parasitics
at the boundary move the internal paths, and the block's clock pins are
driven by its own root buffers. We have not timed the block flat inside a
chip. The 79 ps that the block keeps, with the 0.05 ns uncertainty on top of
it, is several times such a shift, so no hold repair inside the block is
expected at the chip.

Open items
----------

These points were not checked, or hold the least margin:

- The sign-off configuration leaves out the kit's extra DRC rules
  (``extra_rules = false``, as the command does for a release of over
  10,000 cells). They were run on release 2.2's GDS (``make drc-extra``,
  run 29), as on releases 2.0, 1.3, 1.2 and 1.0 (runs 25, 21, 19 and 12):
  862 rules, no marker. They were not run on the GDS of release 2.1 or 1.1.
- The block carries no metal fill, and its timing was signed off without
  fill. The kit's density rules on release 2.2's GDS (``make
  drc-density``, run 29) fail on the global minimum of every metal:
  Metal1 32.5%, Metal2 18.1%, Metal3 23.1%, Metal4 21.8%, Metal5 14.5%
  against 35%, TopMetal1 8.4% and TopMetal2 0% against 25%; and on the
  minimum of 25% in 800 x 800 um windows on Metal2 (27 windows), Metal3
  (21), Metal4 (20) and Metal5 (28). Activ (35.7%) and GatPoly (20.0%)
  pass, and no maximum is broken. Release 2.0's figures are within a point
  (run 25), release 1.3's within half a point of those (run 21); the rules
  were not run on release 2.1. The chip's fill must bring the
  block's area to these densities. Fill next to the block's wires adds
  coupling capacitance that its timing has not seen; the margins that it
  has (setup +0.187 ns, hold +0.079 ns) were not measured with fill.
- Sign-off's own RTL match rests 1,962 of 65,411 compare points (moment lane
  registers) on random simulation in release 2.2's run 28; the number moves
  from run to run (1,961 in release 2.1's run 26). The project's own
  equivalence proof of the routed netlist against the RTL is complete. It
  runs at eight threads: at four, its search left 19 bits of an edge
  solver's product undecided after an hour on release 2.1's netlist.
- The least margins of release 2.2 are the hold of the ``pass_in_*``
  inputs at the fast corner (+0.079 ns) and the line-store reads at the
  slow corner (+0.187 ns, LS0).
- ``pass_out_valid`` leaves 3.93 to 4.22 ns after ``clk_pix`` in the
  slow-corner timing model, since the buffer that drives it stands far
  from its pin; the pass-through outputs keep the setup slack given under
  Timing at the boundary.
- No noise analysis was run. The place-and-route tool's coupling estimate
  flags no net ahead of reset pins in releases 2.1 and 2.2. In releases 1.1 to 2.0
  it flagged the ``clk_fab`` reset synchronizer's output at up to 0.63 to
  0.68 of the supply, whose net ran 508 um to the ``scan_out[15]`` pin and
  into the test-mode reset multiplexer; releases 2.1 and 2.2 keep every
  internal load off the output pins' wires.
- The block is one flat level, so no flat timing across levels was run
  inside it, and no flat timing of a chip that holds it.
- Only the static drop was checked, fed at landing points every 150 um. The
  power figure is one activity (``workload``) at the typical corner.
- BIST does not reach port B of FIFO0 and FIFO1 (see BIST).
- The lane's accuracy is measured on ideal step edges only (Edge solver,
  Accuracy). Noise, blur and curved edges were not measured.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/zel/views/``, and ``make check-views`` builds them and checks them
against each other and against the routed DEF of the same build. Every
file below is written afresh from each layout.

.. list-table::
   :header-rows: 1
   :widths: 24 30 24 22

   * - file
     - content
     - written by
     - checked for
   * - ``zel.gds``
     - the layout, with the kit's cells and the twelve SRAMs merged in
     - the GDS merge of the routed DEF, copied
     - one top cell ``zel``, bounding box equal to the LEF outline
   * - ``zel.lef``
     - abstract: outline, pins with their antenna figures, and every layer
       from Metal1 to TopMetal1 closed over the die apart from the pins
     - the slow model session
     - outline equal to the routed die; every port a pin, as in the routed
       DEF; every signal pin on its planned edge and on Metal5 or below;
       ``VDD`` and ``VSS`` on TopMetal1; Metal1 to TopMetal1 closed and
       TopMetal2 free; every signal pin with antenna figures, its gate and
       diffusion areas equal to a recount from the routed DEF (below)
   * - ``zel_func_slow.lib``, ``zel_func_fast.lib``,
       ``zel_shift_slow.lib``, ``zel_shift_fast.lib``
     - timing models of each mode at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners
     - one session per corner, with only that corner's libraries and the
       SPEF at its RC corner
     - reads in the timer; every port with its direction; ``clk_pix`` and
       ``clk_fab`` clock pins; port slacks in a harness against the flat
       block (below)
   * - ``zel_final.v``, ``zel_final_pg.v``
     - the routed netlist, without and with supply connections
     - the finish stage, copied
     - same instances, masters and connections apart from supplies; every
       instance supplied in the second
   * - ``zel.spef``, ``zel_slow.spef``, ``zel_fast.spef``
     - parasitics from the kit's extraction rules at nominal, and the
       same with wire capacitance times 1.12 and 0.88
     - the finish stage, copied
     - the corner files differ from ``zel.spef`` only in the capacitance
       unit; read on ``zel_final.v``, every driver annotated
   * - ``zel_func_slow_handoff.sdc``, ``zel_func_fast_handoff.sdc``,
       ``zel_shift_slow_handoff.sdc``, ``zel_shift_fast_handoff.sdc``
     - stand-alone constraints of each mode and corner
     - one OpenROAD session per mode and corner, from the routed netlist
     - reads on ``zel_final.v`` with no message; worst slack of every port
       group equal to the project's constraints within 1 ps

``work/`` beside them holds the session logs and the constraints that the
models were written from. It is not a view.

Each signal pin of the abstract carries the antenna figures of the net
inside the block, as the place-and-route tool's abstract writer gives them:
the partial metal and side areas and the cut area by layer, the diffusion
area of the pin's drivers and diodes, and the gate area of the inputs that
it reaches with the greatest area and cut ratios. The chip's router adds
these to its own wire into the pin. The views check recounts each pin's gate
and diffusion areas from the routed DEF, which names the cells on the pin's
net, and from the antenna areas of those cells' pins in the kit's cell and
SRAM LEFs, and requires them equal within 0.0005 um2. The partial metal
areas are not recounted. The largest are on the record and scan outputs, up
to 431 um2 over all layers (``rec_data[5]``, driven by a cell with 1.41 um2
of diffusion) and 415 um2 (``scan_out[0]``), since a chain's last register
lies where its clock leaf is; the chip's check counts each output driver's
diffusion. Among the inputs, ``clk_pix`` reaches the most gate area
(1.45 um2) and the most metal (133 um2). These figures are from the views
of release 1.1's layout (run 15); on release 1.0's the largest was
``scan_out[2]`` with 489 um2.

The models leave out the block's port drivers, derates and clock
uncertainty, which the chip's own constraints bring. ``scan_enable`` and
``test_mode`` are held by case analysis in both modes, as in the block's
constraints, so neither model has an arc on them, and the change of
``scan_enable`` between shift and capture is not timed through the block.
The model writer leaves out exceptions that end on inner pins (the bounds on
the FIFO synchronizers). The shift models carry the scan chains at 25 MHz:
``scan_in`` has setup and hold arcs to its chain's clock and ``scan_out``
an arc from it. The chip's clock tree must allow for the block's own clock
latency, which the models give as the shortest and longest tree paths at
each clock pin.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` stay the source. They count each port
budget from the register nearest the mean clock arrival, which the sign-off
command's budget procedures find on the design machine, so a chip team cannot
read them. Each hand-off file is the project's file for its mode with three
changes:

- the line that sources the budget procedures is replaced by a comment;
- each ``set ... [at_mean_arrival clk_...]`` names the register that the
  budget procedures picked, as ``-reference_pin [get_pins {.../CLK}]``;
- the test of ``::clock_tree_built`` gives way to
  ``set_propagated_clock [all_clocks]``.

Any other use of the budget procedures stops the session. The register is picked as
sign-off picks it, in an OpenROAD session with one mode and the corner's
libraries and SPEF, so there is one file per mode and corner. The register
nearest the mean at one corner is not the one at the other: a single
register for both corners moved the ``clk_pix`` budgets by 4.8 ps at the
slow corner and 4.6 ps at the fast one in a trial. The place-and-route
tool's own timer, tried first, picked registers whose budgets differed by
4.5 ps and 7.6 ps from sign-off's. The files name registers of this
netlist, so they hold for this layout only.

Model check
~~~~~~~~~~~

The check instantiates each model as ``u_zel`` in a harness with the same
ports and times it with the project's constraints: the same clocks,
uncertainty, case analysis, port drivers, loads and budgets. The budgets
count from the clocks at the model's pins, and the derates and the lines
that name inner pins are left out. For each port group, check and clock the
worst harness path is held to the worst path of the flat block, which is the
routed netlist with the corner's SPEF and the project's constraints, at the
same corner. Three things differ between them.

- Reference. The flat block's budgets count from the reference register,
  the harness's from the clock edge. We take the reference out: an input
  is compared by its slack plus its port arrival (setup) or minus it
  (hold), which is the slack it would have if it left the port at the
  edge, and an output by its arrival counted from the launching edge.
- Derates. The flat block is timed with 0.95 early and 1.05 late on cells
  and nets, the model at nominal, so the model has an advantage of the
  derates' share of the flat path. With C the capture clock latency, D the
  data path from the input port to the register and A the launch latency
  plus the path to the output port, all read from the flat path, the share
  is (1/0.95 - 1) C + (1 - 1/1.05) D for input setup,
  (1/0.95 - 1) D + (1 - 1/1.05) C for input hold, (1 - 1/1.05) A for output
  setup and (1/0.95 - 1) A for output hold.
- Drivers. In the harness each port driver drives the model's lumped pin
  capacitance, in the flat block the routed net, whose resistance shields
  part of it. The difference is at most the driver's own delay into the
  lumped pin, which the harness reports for each clock pin (d_clk) and
  each input (d_in).

The model's advantage must lie between -(d_clk + d_in + 10 ps) and
share + d_clk + d_in + 10 ps, with d_in zero for outputs. The lower bound
does not include the share, because the worst port of a group can differ
between the model and the flat block. The 10 ps cover the interpolation in the
model's tables, which have nine points on each slew and load axis, 19 and
58 ps apart where the port slews lie, and over which a delay is close to
linear in the slew, and the ideal wire between a harness port and the
model's pin. The driver term is large where a port's net is long. The
pass-through inputs load their pins with up to 0.30 pF (the pixel inputs
with at most 0.010 pF), their term reaches 368 ps at the slow corner, and
the check is loose there.

Check on the current layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` passed on release 2.2's layout (``make checks``, run
28, commit 446d91d) with 229 PASS lines and no failure, as on release 2.1's
(run 26, 229 lines), release 2.0's (run 24, 229 lines), release 1.2's (run
17, 231 lines) and release 1.1's (run 15, 229 lines). On the first layout
of run 26 it failed once, on ``scan_out[12]``'s gate area (that run's
record gives the cause). The spare
gates' 775 open outputs are counted apart from the drivers that the SPEF
must annotate. The hand-off constraints gave every port group's worst setup
and hold slack exactly as the project's did (88 comparisons, 0.00 ps). The
models against the flat block:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - comparisons
     - model's advantage
     - least distance to a bound
   * - ``func``, slow
     - 22
     - +76.0 to +325.3 ps
     - 57.5 ps (``scan_out`` hold)
   * - ``func``, fast
     - 22
     - +27.6 to +143.8 ps
     - 21.9 ps (``pass_out`` hold)
   * - ``shift``, slow
     - 22
     - +76.0 to +325.3 ps
     - 57.4 ps (``scan_out`` hold)
   * - ``shift``, fast
     - 22
     - +27.6 to +143.8 ps
     - 21.9 ps (``pass_out`` hold)

The comparisons are the same in both modes because every port group is
constrained in both, with the shift budgets at 40% of 40 ns. On release
1.1's views (run 15), with two threads, the models took 40 s, the constraints 2.8 minutes and the check
5 minutes, most of it in the eight flat sessions; ``make check-views`` at
four threads took 9.7 minutes.

Each part of the check is shown failing on a small block in
``tests/test_check_views.py``: a pin on TopMetal1 or off its edge, an open
layer, a pin's gate area 0.01 um2 off its recount, a pin without antenna
figures, a second top cell, a missing view, a supply netlist with another
connection, a SPEF without a net, a model without a clock pin or of the
other corner, a misspelt pin in the constraints, and constraints that still
use the budget procedures. While the check was being written it also failed once on
real views of two different builds, a model of a newer layout against an
older netlist (``rec_ready`` setup 1.68 ns apart), which is why it reads
only the views and the routed DEF of one build.

Not checked: the reset ports, which have a bound from the pins instead of
a budget; the typical corner, which has no views; the models' pin
capacitances, transition limits and power; the LEF's partial metal and
cut areas, and its antenna ratios; and the GDS beyond its top cell and outline, which DRC and LVS judge in
sign-off.
