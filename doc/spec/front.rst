Front: input, line store, window and gradient
=============================================

The front (``zel_front``) turns the pixel stream into slots. It parses the
stream and its configuration packets (``zel_input``), keeps the last six rows
in seven rotating SRAMs (``zel_line_store``), shifts the rows through a window
register that also sequences the slot tags (``zel_window``), and finds the
candidates with a 3 x 3 gradient and non-maximum suppression
(``zel_gradient``). For each slot it presents the tag, the two candidate
flags, the one-lane choice and the 7 x 10 measure window, all in the same
cycle. The model is ``zel.front``. The stream, the packets and the registers
are specified in the interface notes (Ravello-ZEL interface, Pixel stream).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``clk_pix`` and the synchronized pixel-domain reset
   * - ``cg_test``
     - in
     - forces the clock gates open in test
   * - ``pix_valid``, ``pix_frame_start``, ``pix_row_start``, ``pix_data[23:0]``
     - in
     - pixel stream, registered at the port
   * - ``tag``
     - out
     - slot tag (see Slots and tags in the specification)
   * - ``cand_even``, ``cand_odd``
     - out
     - positions (2k, y) and (2k+1, y) are candidates
   * - ``pick_odd``
     - out
     - the lane of a one-lane build takes the odd position
   * - ``window[6:0][9:0][11:0]``
     - out
     - rows y-3 to y+3 (``window[0]`` is row y-3) and columns 2k-4 to
       2k+5 (``window[r][0]`` is column 2k-4)
   * - ``grid_write``, ``grid_addr[9:0]``, ``grid_data[31:0]``
     - out
     - one grid node from a grid packet, ``{y offset, x offset}``
   * - ``frame_step_min[9:0]``
     - out
     - the gradient's frame copy of ``step_min``, for the contour writer's
       floor (see Gradient)
   * - ``bist_ls[6:0]``, ``ls_rdata[6:0]``
     - in, out
     - BIST port A of LS0 to LS6 and their registered read data

Every output comes from a register, except ``window``, which is read from the
window register's taps, and ``ls_rdata``, which is the SRAM wrappers' read
register.

Pipeline
--------

Each stage is one ``clk_pix`` cycle. We count stages from the cycle in which
a word is at the pins (stage 0), and name each stage by the registers that
hold its result.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - stage
     - unit
     - registers hold
   * - 1
     - input
     - the port word
   * - 2
     - input, line store
     - the parsed pair and events; all seven SRAMs see address j, and the
       oldest row's SRAM writes the pair
   * - 3
     - line store
     - the SRAM's own address register (access)
   * - 4
     - line store
     - read data; the rotation multiplexer puts the seven rows in order
   * - 5
     - window
     - the new column of seven pairs in the window register
   * - 6
     - gradient
     - column sums ``s = a + 2b + c`` and differences ``d = c - a``
   * - 7
     - gradient
     - gx and gy
   * - 8
     - gradient
     - \|gx\| and \|gy\|, and whether the signs of gx and gy agree
   * - 9
     - gradient
     - magnitudes and directions, and the slot tag from the sequencer
   * - 10
     - gradient
     - the outputs, after suppression, threshold and region

The outputs of slot k are valid in stage 10 of pair k+1 of row y+3, so they
follow the port word of pair k+1 by exactly 10 cycles and the word of the
window's last pair, k+2, by 9. The window register keeps shifting for five
cycles after a row's last pair, so that slot 1,022 comes out in the same
consecutive run as the rest of the row. The front accepts a new row start in
the cycle after a row's last pair.

Input unit
----------

The input unit registers the port, then runs the stream parser on the
registered word. It keeps the frame state (in a frame, in a row, the row
number and the next pair number), the packet state (type, next address,
count left, which half of a grid node), the pending and shadow registers, and
the held x offset of a grid node. The outcome of every word is given in the
interface notes (Pixel stream, Malformed input).

The parser gives the line store each accepted pair with its number j and a
row-begin flag, and gives the window four events, each in the cycle of the
word that causes it:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - cause
   * - run start, with y
     - pair 3 of row n = y+3 of a frame, for n >= 6
   * - cut, with j
     - the row was cut where pair j was due
   * - frame start
     - a frame-start word
   * - frame end, with short
     - the 1,536th row's last pair, or a cut or marker that ends the frame
       early (short)

Grid nodes leave as soon as their second payload word has been parsed, on
``grid_write``, ``grid_addr`` and ``grid_data`` from registers. The
correction unit arbitrates them against its own reads.

Line store
----------

Seven 1024 x 32 single-port SRAMs (LS0 to LS6, instances ``u_ls0`` to
``u_ls6``) hold word j of a row as ``{8'b0, pixel 2j+1, pixel 2j}``. A write
pointer names the SRAM that holds the oldest row. It advances by one, modulo
7, at each accepted row start, and the new row is written there. In the cycle
of pair j all seven SRAMs are enabled at address j, the pointed one writes
and the other six read rows n-1 to n-6. The enables are low whenever no pair
arrives, so the SRAMs idle in blanking. The macros' clocks are not gated.

The incoming pair and the pointer are delayed two cycles, to meet the read
data. The rotation multiplexer then takes row n-d from the SRAM that is d
places behind the pointer, so the window receives rows n-6 to n as one
column of seven pairs. Its selects are decoded one-hot a cycle ahead and
registered, because each select drives 24 data bits behind the long read
wires. The pointer is reset to LS0. Which SRAM holds which
row is invisible outside the front, because rows 0 to 5 of a frame never
make slots.

Window and slot tags
--------------------

The window register holds nine pairs of each of the seven rows. Each cycle
in which a column arrives, and for five cycles after the last one, the
register shifts by one pair. The gradient reads the newest pair of rows 1 to
5. The measure window is the five oldest pairs, so ``window`` in stage 10
belongs to the slot whose candidates are decided in that cycle. Columns of
the measure window that lie outside the image, or beyond a cut, are
undefined. No candidate's 7 x 7 window ever uses them.

The tag sequencer works on the parser's events, delayed so that a run start
from pair 3 gives the tag of slot 1 in step with the gradient of pair 2. Its
rules:

* A run start presents the slots k = 1 to 1,022 of centre row y on
  consecutive cycles, with ``row_first`` at k = 1 and ``row_last`` at
  k = 1,022. A run always completes.
* A cut at pair j suppresses the candidates of slots j-2 to 1,022 of the
  running row, because their measure windows would need pairs that never
  arrived. Those slots are still presented, with both candidate flags low.
  A row cut before pair 3 presents no slots.
* A frame start is held until the run start of the frame's first run
  (centre row 3, from pair 3 of row 6). The sequencer takes that event
  undelayed, five cycles ahead of the run's first slot, and presents the
  frame start then. The tag leaves the front 4 cycles after the port word
  of pair 3 of row 6.
* A frame end is held and presented in the first cycle without a slot, so
  after the frame's last run has completed. ``frame_short`` comes with the
  end.
* A frame that ends before it presents a slot, that is before pair 3 of its
  row 6 has been taken, is dropped whole: neither of its markers is
  presented.
* In cycles without a slot ``k`` and ``y`` are 0.

So the tag stream of a frame is ``frame_start``, then the runs of centre rows
3 to 1,532 in order, then ``frame_end``, with idle cycles between them. A
short frame has fewer runs, and every frame in the tag stream has at least
one. The frame-start words of two frames with slots are more than 6,147
cycles apart, so a frame start follows the previous frame's end by more
than 5,000 cycles (contour writer, Timing and structure).

Gradient
--------

For a centre position (x, y) with pixels p, the gradient is

* gx = (p(x+1, y-1) + 2 p(x+1, y) + p(x+1, y+1)) - (p(x-1, y-1) + 2 p(x-1, y) + p(x-1, y+1)),
* gy = (p(x-1, y+1) + 2 p(x, y+1) + p(x+1, y+1)) - (p(x-1, y-1) + 2 p(x, y-1) + p(x+1, y-1)),
* m = \|gx\| + \|gy\|, at most 32,760 (15 bits).

The direction is quantized to four, tested in this order:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - direction
     - condition
     - first neighbour
     - second neighbour
   * - horizontal
     - 5 \|gy\| <= 2 \|gx\|
     - (x-1, y)
     - (x+1, y)
   * - vertical
     - 5 \|gx\| <= 2 \|gy\|
     - (x, y-1)
     - (x, y+1)
   * - diagonal, gx and gy of equal sign
     - otherwise
     - (x-1, y-1)
     - (x+1, y+1)
   * - diagonal, opposite signs
     - otherwise
     - (x+1, y-1)
     - (x-1, y+1)

The first neighbour is the one that comes first in raster order. A position
is a candidate when all of these hold:

* m > m(first neighbour) and m >= m(second neighbour),
* m >= ``threshold``,
* 3 <= x <= 2,044 and 3 <= y <= 1,532 (the 7 x 7 window lies in the image),
* x - 3 >= ``x0``, x + 3 <= ``x1``, y - 3 >= ``y0`` and y + 3 <= ``y1``,
* its slot is presented and not suppressed by a cut.

A flat area (m = 0 everywhere) has no candidates, because the strict test
fails. The strict test against the first neighbour breaks ties of equal
magnitude along the direction, so a ridge
two pixels wide gives one candidate, the earlier one.

``pick_odd`` is high when the odd position is a candidate and either the even
one is not or the odd magnitude is strictly larger. A tie goes to the even
position.

The gradient keeps its own copy of ``threshold``, the region and
``step_min``, loaded from the shadow registers when the frame-start tag
passes, three clock edges after the port register samples pair 3 of the
frame's row 6. The shadow registers take new values only at a frame-start
word that follows a packet, and a packet that cuts the row takes at least
two words after the pair, so they change four edges after the pair at the
earliest. So every slot of a frame uses the values that the frame started
with, also when a packet cuts the frame right after pair 3 of its row 6 and
the next frame's start word follows the packet at once. The copy of
``step_min`` leaves the front as ``frame_step_min``; the contour writer,
which judges the frame's candidates 32 cycles and more later, copies it
again when the frame start reaches it (specification, Step-height floor).

The gradient computes the column sums and differences of the two new columns
of rows y-2 to y+2 in each cycle, then gx, gy and m of columns 2k+1 and
2k+2, and keeps the magnitudes and directions of the previous pair, so the
suppression of slot k sees columns 2k-1 to 2k+2 of rows y-1 to y+1.

Note that gx + gy is always even, because every pixel enters it with an even
weight or twice with weight 1. So m is even, bit 0 of every magnitude
register is constant (the RTL does not keep it), and an odd ``threshold``
acts like the next even value. For the same reason each column difference,
gy and \|gy\| take their bit 0 from the column sum, gx and \|gx\|.

Every gradient value is exact, so nothing in the gradient rounds or
saturates:

.. list-table:: Gradient widths
   :header-rows: 1
   :widths: 34 22 44

   * - value
     - format
     - range
   * - column sum s = a + 2b + c
     - U14.0
     - 0 to 16,380
   * - column difference d = c - a
     - Q13.0
     - -4,095 to 4,095
   * - gx, gy
     - Q15.0
     - -16,380 to 16,380
   * - \|gx\|, \|gy\|
     - U14.0
     - 0 to 16,380
   * - m
     - U15.0
     - 0 to 32,760, always even
   * - direction tests 5 \|g\| <= 2 \|g\|
     - U17.0 on both sides
     - exact
   * - ``threshold`` against m
     - U16.0
     - a threshold above 32,760 admits no candidate

Clock gating
------------

The window register and the gradient's data registers have clock gates with
one enable, open in a cycle when a column is in stage 4 or was there in the last five
cycles. They idle in blanking. The port's data register, the parser's pair
register and the line store's delay registers are gated by their own valid
bits. Control state, the tag and the candidate flags have the reset and are
not gated.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - result
   * - ``parse_stream(words)``
     - frames in order, each with ``rows``, ``partial`` (a cut row's pixels),
       ``threshold``, ``roi`` as (x0, x1, y0, y1), ``grid`` (825 nodes as
       (x, y) offsets at the frame start, ``None`` where never written) and
       ``short``
   * - ``detect(frame)``
     - candidates in raster order as (y, x, m)
   * - ``window7(frame, x, y)``
     - the 7 x 7 pixels of rows y-3 to y+3 and columns x-3 to x+3
   * - ``front_trace(words)``
     - every non-idle output cycle of the front, for the unit test

Verification
------------

The model tests check the parser, the rules and the slot sequence. The unit
test drives the RTL through the simulator with streams that the model
builds, and compares every non-idle output cycle (tag, ``cand_even``,
``cand_odd``, ``pick_odd``) and every grid write with the model, cycle for
cycle. It compares the measure window of every slot with a candidate and of
every 37th slot, pixel by pixel, wherever the window lies inside the data.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - stream
     - content
   * - after reset
     - register and grid packets before the first frame (one grid address
       past 824), a row with no blanking, a frame ended by a packet, a row
       cut by a gap, rows without a frame, a row start in mid-row, a frame
       start in mid-row, and a frame of 100 words that has no slots and is
       dropped
   * - mid frame
     - rows without a frame start after reset, then a packet, more such
       rows and a frame
   * - ties
     - pixels of three levels and no blanking, so magnitudes and the
       direction tests tie often
   * - reset
     - a reset of three cycles during a run, with a packet header in the
       first cycle after it, then orphan rows and a new frame

Trial synthesis
---------------

We synthesized each unit alone and the front as a whole against the slow
corner (1.08 V, 125 C) with the SRAM's own timing model, at 8.928 ns. The
slack is the synthesis estimate with wires and the clock tree. The line
store's worst path is the SRAM read into its register, which the plan
budgets separately.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - unit
     - cells
     - registers
     - worst slack (ns)
   * - ``zel_input``
     - 1,007
     - 305
     - 4.08
   * - ``zel_line_store``
     - 1,230
     - 322
     - 1.40 (SRAM read)
   * - ``zel_window``
     - 1,759
     - 1,651
     - 6.59
   * - ``zel_gradient``
     - 4,778
     - 914
     - 2.91
   * - ``zel_front``
     - 8,897
     - 3,192
     - 1.39 (SRAM read)

The cells exclude the seven SRAM macros. In the whole front the worst path
between flops is the direction test in the gradient, with 1.44 ns by the
static timing report of the same run. Scan flops, the 5% derate and the
clock uncertainty are not yet counted.
