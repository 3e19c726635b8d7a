Correction
==========

The correction unit (``zel_correct``) moves every candidate's sub-pixel
position by a calibration offset, which it interpolates bilinearly from a
grid of 33 x 25 nodes held in the GRID SRAM. Nodes stand every 64 pixels,
node (i, j) at pixel (64 i, 64 j). Each lane has its own datapath
(``zel_correction``). Both lanes read one small node window (``zel_grid``),
which slides along the row with the slots and is refilled from the SRAM one
word per cycle. The unit never stalls. Every result leaves exactly
``LAT_CORRECTION`` = 8 cycles after its inputs.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - port
     - width
     - meaning
   * - ``early_tag``
     - ``tag_t``
     - tag of the slot that the lanes receive now, ``LAT_LANE`` cycles before
       the same slot's results reach ``in_*``
   * - ``in_valid``
     - LANES
     - the lane carries a candidate
   * - ``in_x``
     - LANES x 11
     - candidate pixel column, 2k for lane 0 and 2k + 1 for lane 1
   * - ``in_y``
     - 11
     - centre row of the slot
   * - ``in_dx``, ``in_dy``
     - LANES x 14
     - sub-pixel offset, Q4.10
   * - ``in_angle``, ``in_step``
     - LANES x 12, 10
     - passed through unchanged
   * - ``grid_write``, ``grid_addr``, ``grid_data``
     - 1, 10, 32
     - GRID word from the configuration parser
   * - ``bist_grid``, ``grid_rdata``
     - ``bist_req_t``, 32
     - BIST request to the GRID macro and its registered read data
   * - ``out_valid``
     - LANES
     - ``in_valid`` delayed by 8 cycles
   * - ``out_x``, ``out_y``
     - LANES x 17
     - corrected position, U12.5
   * - ``out_angle``, ``out_step``
     - LANES x 12, 10
     - ``in_angle`` and ``in_step`` delayed by 8 cycles

The grid table
--------------

GRID word 33 j + i holds node (i, j). Addresses 825 to 1023 are not used.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:16
     - y offset
     - Q6.10, pixels
   * - 15:0
     - x offset
     - Q6.10, pixels

The GRID contents are undefined after reset and after BIST until a grid
packet writes them. Candidates corrected before that carry undefined
positions, but their valid, angle and step are correct.

Arithmetic
----------

Every rounding is to nearest with ties away from zero. The steps below are
the same for x and y, with the cell column clamped to 0..31 and the cell row
to 0..23.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - value
     - definition
     - format
     - rounding
   * - xs
     - x + dx
     - Q13.10
     - exact
   * - cx
     - floor(xs / 64), clamped to 0..31
     - U5
     - exact
   * - u
     - (xs - 64 cx) / 64, in cells
     - Q2.16
     - exact
   * - node differences
     - n10 - n00, n11 - n01
     - Q7.10
     - exact
   * - a
     - n00 + u (n10 - n00)
     - Q8.12
     - product to 12 fraction bits
   * - b
     - n01 + u (n11 - n01)
     - Q8.12
     - product to 12 fraction bits
   * - b - a
     -
     - Q9.12
     - exact
   * - offset
     - a + v (b - a)
     - Q8.12
     - product to 12 fraction bits
   * - X
     - xs + offset, saturated to [0, 2047 31/32]
     - U12.5
     - sum to 5 fraction bits, then saturation

Here n00, n10, n01 and n11 are the offsets of nodes (cx, cy), (cx + 1, cy),
(cx, cy + 1) and (cx + 1, cy + 1). Y is formed the same way from ys, cy, v
and the y offsets, and saturates to [0, 1535 31/32].

The clamp matters only at the borders. A position left of pixel 0 has
floor(xs / 64) = -1. Unclamped, it would read node 32 of the row above and
give a negative position, and -1/32 in U12.5 is 0x1FFFF, the marker code.
With the clamp, the border cell extrapolates, so u lies in [-0.125, 1.11)
over the whole Q4.10 range of dx, and the result saturates to 0. Because of
the saturation, bit 16 of X is never set.

The model is ``correct(x, y, dx, dy, grid)`` in the correction module of
the model package. It takes grid as the 825 (x offset, y offset) pairs and
raises an error if a node that the candidate needs was never written.

Node window
-----------

The window holds 3 node rows by 5 node columns (15 words, 480 flops). A
node column c always sits in window column c mod 5, and the three rows are
the node rows r0, r0 + 1 and r0 + 2 of the current centre row.

**Rows.** A candidate of centre row y has ys in [y - 8, y + 8) over the
whole Q4.10 range of dy. That span of 16 pixels crosses at most one node
row, so cy takes at most two values and the candidate needs at most three
node rows. With r0 = floor((y - 8) / 64), clamped to 0..22, every cy lies
in {r0, r0 + 1}. Each lane selects window rows 0 and 1 when cy = r0, and
rows 1 and 2 otherwise.

**Columns.** The candidates of slot k have xs in [2k - 8, 2k + 9). Node
column c is needed from slot 32 c - 36 to slot 32 c + 35, so any slot needs
at most three columns, and five cover the columns in use together with the
one being loaded and a margin for grid writes.

**Refill.** The window is loaded from the early tag, which runs
``LAT_LANE`` = 24 cycles ahead of the lanes. Reads go out in order, one per
cycle, three words per column.

.. list-table::
   :header-rows: 1

   * - early tag
     - loads
   * - ``row_first`` (k = 1)
     - r0 from the tag's y, then columns 0 and 1 (six reads)
   * - k = 32 (c - 2) + 12, for c = 2 to 32
     - column c (three reads)

A read issued in cycle t is in the window from cycle t + 3, and a lane
selects its nodes one cycle after ``in_*``, that is 25 cycles after the
early tag of its slot. Column c is requested 16 slots before its first
slot 32 c - 36 and therefore has 41 cycles to arrive. Its three reads need
six, so a refill can wait 35 cycles behind grid writes and still arrive in
time. The same load replaces column c - 5, whose last slot 32 c - 125 was
served 48 cycles before the request. The model tests check this schedule
for every slot. They find misses with a window of three columns, or with the
loads moved 60 slots earlier or 40 slots later.

Between rows, the six reads of ``row_first`` overwrite window columns 0 and
1, and r0 changes. Both must happen after the last slot of the previous row
has selected its nodes. The unit therefore needs at least 25 cycles from the
previous row's last slot to the next ``row_first`` on the early tag. The
front gives at least 192 cycles of horizontal blanking. The first slot of a
row waits 25 cycles for six reads, so the blanking is more than enough.

Grid writes and refill reads
----------------------------

A grid write takes the SRAM port in its cycle, and a refill read waiting
for the port is issued in the next free cycle. Grid packets arrive outside
active rows, normally in vertical blanking after the frame's last records.
The last refill read of a row is requested when the early tag shows slot
972, 50 slots before the row ends. The early tag of slot k follows input
pair k + 1 by 10 cycles (Front, section Pipeline), and a grid write follows
the packet's header and two payload words. So a packet that follows the last
input row finds no read waiting.

Grid writes within a row are outside the front's contract, but the refill
tolerates them. A read that waits still arrives in time if the port is free
again within 35 cycles of the column's request. A longer burst could leave
slots with the nodes of column c - 5 in place of column c, so the rule for
the front is that no grid write comes before the early tag has passed slot
1000 of a row. The RTL unit test writes grid words at the packet's full rate (one
word every second cycle, since a node takes two payload words) in runs
of up to 40 nodes during a row and sees no error.

If a packet writes while the last row is still in flight, the order of the
writes and the in-flight corrections is free. Each of a candidate's four
nodes can hold its old or its new value, independently. Only the nodes in
the window at that time can be affected, that is node rows r0 to r0 + 2 of
the last centre row, in the columns that the remaining slots use. Nodes that
are in the window keep the value they were read with. A refill read that
waits behind a write returns the new value.

Pipeline
--------

Each product is split at bit 8 of its weight and takes two stages, one for
the two partial products and one for their sum. The rounding constant and
the term that the product is added to join that sum, so every rounding of
the table above costs no separate adder. The sign that selects the rounding
constant is the sign of the weight exclusive-or that of the difference. A
product with a zero factor may get either constant, since both round to
zero.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - xs and ys, cell clamp, u and v, one-hot selects of the four nodes in
       the window
   * - 2
     - four nodes from the window, n10 - n00 and n11 - n01
   * - 3
     - partial products of u with both differences, for both offsets
   * - 4
     - a and b in Q8.12
   * - 5
     - b - a, and xs + a in Q.12
   * - 6
     - partial products of v with b - a
   * - 7
     - xs + offset in Q.12
   * - 8
     - rounding to U12.5, saturation, output register

In stages 1 to 4, ys keeps only bits 22 to 16 beside v, whose low 16 bits
are those of ys, and u is taken from xs as {xs[22], xs[21], xs[15:0]},
which holds for every 11-bit x and 14-bit dx.

Each stage's data registers sit behind a clock gate enabled by the valid
bit of the stage before. Each window word has its own clock gate, enabled
when a refill read returns for that word. Valid bits and the refill
sequencer are reset by ``rst_n``. Data registers and the window are not.

Reset and BIST
--------------

Reset clears the valid bits and stops the refill sequencer. The window is
loaded again at the next ``row_first``. The GRID macro's BIST pins come from
``bist_grid``, and ``grid_rdata`` returns the wrapper's read data register.
BIST runs only while ``rst_n`` is asserted, so the unit issues no read or
write then.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - covers
   * - model tests of the correction
     - cell clamp and saturation at all four image edges with offsets up to
       -32 and +32 pixels, the left-edge case of 3.20 with a -3.23 pixel
       offset, node points, cell centres, linearity along a cell edge,
       ties in every rounding step, missing nodes, and the window schedule
       for every slot and centre row
   * - RTL unit test of the correction
     - a grid packet, then dense and sparse rows of random candidates near
       cell and image borders and on rounding ties, with both lanes and with
       one, and blanking down to 63 cycles. One row runs while grid words are
       written again with their own values in bursts of up to 40 cycles, so
       refill reads wait behind writes. A second grid packet starts while
       the last row is in flight, and those records may match either grid.
       Every output is compared with the model, and its latency is checked
