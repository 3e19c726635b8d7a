Ravello-ZEL specification
=========================

Ravello-ZEL locates step edges to a fraction of a pixel in a 2,048 x 1,536
pixel stream. It sits between the sensor interface and the frame store of a
gauging vision processor in IHP SG13G2. Pixels arrive two per ``clk_pix``
cycle, at 125 MHz in releases 2.0 to 2.2 and at 112 MHz in release 1.3. Each edge
candidate is measured with Zernike moments over a 7 x 7 window, corrected
through a calibration grid, linked to the contour of the row above, and
written as a 64-bit record into a dual-clock FIFO that the fabric drains on
``clk_fab`` (75 MHz in both releases). A 145-bit frame-store write bus
crosses the block with exactly two register stages.

The ports, registers, packets and resets are specified in the interface
notes (:doc:`interface`). This document fixes the data path, every width and
rounding point, the record format and the physical plan. The Python model in
``model/`` implements this text bit for bit, and the RTL matches the model.

Data path
---------

Everything but the record port's read side runs on ``clk_pix``. The units
follow the data:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - unit (module)
     - function
     - memories
   * - input (``zel_input``)
     - frames the pixel stream, parses configuration packets, keeps shadow
       registers that switch at frame start
     -
   * - line store (``zel_line_store``)
     - seven 1024 x 32 single-port SRAMs in rotation, one written with the
       incoming pair and six read at the same address
     - LS0 to LS6
   * - window (``zel_window``)
     - 7-row shift register of pixel pairs, giving the detect window of slot
       k and, once the gradient has decided, the same slot's measure window
     -
   * - gradient (``zel_gradient``)
     - 3 x 3 gradient, threshold, non-maximum suppression, region of interest
     -
   * - moment lane (``zel_moment_lane``, ``MOMENT_LANES`` copies)
     - first-order complex and second-order radial Zernike sums
     -
   * - edge solver (``zel_edge_solver``, one per lane)
     - angle and magnitude by CORDIC, edge distance by division, step height,
       sub-pixel offset
     -
   * - correction (``zel_correction``, one per lane) and grid window
       (``zel_grid``)
     - bilinear interpolation from the 33 x 25 offset grid
     - GRID
   * - contour writer (``zel_contour``)
     - removes candidates below the step floor (release 1.2) and counts
       them for the row markers (release 1.3), numbers, links and queues
       records, writes row and frame markers
     - LINK0, LINK1
   * - record FIFO (``zel_record_fifo``)
     - dual-clock FIFO of 512 x 64 bits and the record port
     - FIFO0, FIFO1
   * - pass-through (``zel_pass_through``)
     - two register stages on the frame-store write bus
     -
   * - BIST access (``zel_bist``)
     - connects the BIST port to port A of all twelve macros
     -

Slots and tags
~~~~~~~~~~~~~~

Pixel pair j of a row holds pixels 2j (``pix_data[11:0]``) and 2j+1
(``pix_data[23:12]``). Slot k of centre row y is the pair of candidate
positions (2k, y) and (2k+1, y). A position is a candidate only if its whole
7 x 7 window lies inside the image, so centres run from x = 3 to 2044 and from
y = 3 to 1532. The window unit presents the slots k = 1 to 1022 of each centre
row y = 3 to 1532 on consecutive ``clk_pix`` cycles, while row y + 3 streams
in.

Every presented slot carries a tag, which the top delays beside the lanes
(``zel_tag_delay``), so that the correction and the contour writer see the
tag and the lanes' results of a slot in the same cycle. The lanes carry only
their valid bits. Each tap shows in every cycle the tag that a plain delay
line would show, but only the frame markers pass through one. At each tap a
counter rebuilds ``slot``, ``k``, ``row_first`` and ``row_last``. It starts
when the run's slot at the tap's depth passes the tap before, and ``y`` is
loaded at the same moment. This relies on every run completing, as the
front's rules require.

.. list-table:: Slot tag
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``slot``
     - 1
     - a slot is presented
   * - ``k``
     - 10
     - pair index of the slot
   * - ``y``
     - 11
     - centre row of the slot
   * - ``row_first``, ``row_last``
     - 1 each
     - first (k = 1) and last (k = 1022) slot of the centre row
   * - ``frame_start``
     - 1
     - a frame has started; comes before its first slot, with ``slot`` low
   * - ``frame_end``
     - 1
     - the frame has ended; comes after its last slot, with ``slot`` low
   * - ``frame_short``
     - 1
     - with ``frame_end``: the frame ended before its 1,536th row

Latencies are whole cycles and fixed. The front presents a slot's tag,
candidate flags and measure window in one cycle, 10 cycles after the port
word of pair k + 1 of row y + 3. A lane takes 24 cycles (``LAT_LANE``: 3 in
the moment sums and 21 in the solver) and the correction 8
(``LAT_CORRECTION``). ``zel_pkg`` holds both, and the top's tag delay uses
them.

Step-height floor
~~~~~~~~~~~~~~~~~

Release 1.2 adds a floor on the step height, the register ``step_min``
(interface notes, Registers). Release 1.1 skips its address, so it never
removes a candidate. The rules:

* A candidate whose step height, as the solver saturates it to the
  record's 10-bit step field, is below the floor in force for its frame is
  removed before the contour writer numbers it. It takes no number and no
  link, is not stored in the previous-row list, is not written, and is not
  counted as a drop of the row cap.
* Row and frame-end markers count only the candidates that pass. A row
  whose candidates are all removed is a row without candidates, so it has
  no row marker.
* The floor in force for a candidate is its own frame's, the shadow value
  taken at that frame's start. A floor written by a packet applies from the
  next frame start on.
* With the floor at 0 every candidate passes, and the records and markers
  are those of release 1.1.

The front loads its shadow copy when the frame-start word arrives. The
previous frame's candidates can still be in the front, the lanes and the
correction then: a packet may cut the previous frame right after pair 3 of
its row 6, so that the next frame-start word comes three cycles after that
pair. The gradient therefore copies the shadow ``step_min`` with the
threshold and the region when the frame start leaves the front with the
frame's first run (Front, Gradient), and the contour writer keeps its own
copy of the gradient's, loaded when ``tag.frame_start`` reaches it, 32
cycles later. The next frame start leaves the front more than 6,147 cycles
after the frame's, so the writer's copy is the frame's own from its first
slot to its last. The compare is registered into the candidates' valid bits ahead of
the numbering, so the link loop gains no logic. In release 1.2 the record
and marker formats, the ports and the latencies are those of release 1.1.
The model takes the release as a parameter, 1.1 unless it is given, and
knows releases 1.1, 1.2 and 1.3.

The bench case ``step_floor`` and its expectation belong to release 1.2:
its words are the model's at release 1.2, and its frames at the floor of
598 remove 30% to 70% of their candidates, so under release 1.3 each of
their row markers carries a count where the case's ``expect.hex`` holds 0.
Release 1.3's bench runs the case ``removed_count`` in its place, whose
first five frames are ``step_floor``'s with their release 1.3 words. The
cases of release 1.1's bench set no floor that removes a candidate, so
they give the same words under all three releases.

Removed count
~~~~~~~~~~~~~

Release 1.3 reports the candidates that the floor removes, in bits 10:0 of
the row marker, ``removed`` (Record format). Releases 1.1 and 1.2 keep the
row marker's bits 15:0 zero. Release 1.3 has the register map of release
1.2, and its ports, record format, latencies and pass-through, and every
other marker field, are those of release 1.2. The rules:

* A row marker's count is the number of candidates of its frame that the
  floor removed in its own row and in the rows since the frame's previous
  row marker was offered. A row whose candidates are all removed has no
  marker, so its removals go to the next row marker of the frame.
* Both candidates of a slot count when both are removed. With one lane
  only the candidate that the slot delivers can be removed and counted.
* The count saturates at 2,047. Bits 15:11 of the row marker stay zero.
* The count restarts at each frame start and on ``rst_pix_n``.
* Two kinds of removals are never reported. Those in the rows after the
  frame's last row marker are lost at the next frame start, since no
  marker of their frame follows them. And a row marker refused by the
  full FIFO loses its count with it: the next row marker reports only the
  removals after the refused marker's row. The frame-end marker's
  lost-marker bit is set as before, and the refused marker's sticky drops
  still go to the next written marker.
* With the floor at 0 the count is 0, so the words are those of release
  1.2, and of release 1.1 where the stream writes no floor.

The count is kept at the contour writer's capture stage, where the compare
sits (contour writer, Removed count). At the last slot of a row that had a
passing candidate, the count with that slot's removals is copied into a
held value and the count restarts; the row marker takes the held value when
it is built. The held value is written over the three cycles after the
row's last slot reaches the capture stage, and a row marker reads it from
3 to 131 cycles after the first of them: one cycle takes the event and the
last slot's records into the writer's queues, at most 128 offer the records
of a full record queue, one offers the event and the next registers the
marker's word. The held value changes next at least 1,022 cycles after that
slot, at the last slot of a later row.

Number formats
~~~~~~~~~~~~~~

A format Qm.f is a two's-complement number of m integer bits (sign
included) and f fraction bits. Unsigned formats are written Um.f. Every
rounding step rounds to nearest with ties away from zero, and every
saturation clamps to the format's range, unless a unit's section says
otherwise.

.. list-table:: Values that cross unit boundaries
   :header-rows: 1

   * - value
     - format
     - from, to
   * - pixel
     - U12.0
     - window to gradient and lanes
   * - mask coefficient
     - Q2.14 (16 bits)
     - constant in the lane
   * - moment sums ``z11_re``, ``z11_im``, ``z20``
     - Q16.4 (20 bits), full integer growth
     - lane to solver
   * - angle
     - U12.0, full circle, 4,096 codes
     - solver to record
   * - step height
     - U10.0, in units of 4 grey levels
     - solver to record
   * - sub-pixel offset ``dx``, ``dy``
     - Q4.10 (14 bits), within +-3.5 pixels
     - solver to correction
   * - grid node offset
     - Q6.10 (16 bits) for x and for y
     - grid table to correction
   * - corrected position x, y
     - U12.5 (17 bits) in a record, saturated to [0, 2047 31/32] and
       [0, 1535 31/32]
     - correction to contour writer

Unit chapters
-------------

.. toctree::
   :maxdepth: 1

   spec/front
   spec/moments
   spec/solver
   spec/correction
   spec/contour
   spec/fifo

Clocks, resets and test
-----------------------

``clk_pix`` and ``clk_fab`` each get their own tree with leaf clusters of at
most eight sinks, the kit's fanout limit. Pipeline stages whose valid bit is
idle, the lanes, the line store in blanking and the record queue's entries
sit behind ``sg13g2_slgcp_1`` clock gates, whose test enable is
``test_mode`` or ``scan_enable``. The SRAM clocks are not gated.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain; the BIST unit has a third, released only
while both reset pins are held. The record FIFO is reset as one unit by
either reset, through the stop-and-clear sequence of its chapter. The
interface notes give each reset's effect and minimum length.

Full scan has 16 chains of at most 2,000 flops: chains 0 to 14 hold
``clk_pix`` flops and chain 15 the ``clk_fab`` flops, so no chain crosses
clocks. In ``test_mode`` the clock gates are open and both resets come
straight from their pins.

Clock ratio
~~~~~~~~~~~

Releases 2.0 to 2.2 are the 125 MHz speed grade for a sensor of 250
Mpixel/s. They keep ``clk_fab`` at 75 MHz, so the fabric now has 0.600
``clk_fab`` cycles for each ``clk_pix`` cycle where release 1.3 had 0.670.
The function, the records and the bench words are those of release 1.3,
except that releases 2.1 and 2.2 give no markers to a frame without slots
(Front, Window and slot tags). The following figures
count one clock against the other, so they change with the release. Each
still holds at 125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3 (112 MHz)
     - releases 2.0 to 2.2 (125 MHz)
   * - ``clk_pix`` period
     - 8.928 ns
     - 8.000 ns
   * - pixel rate
     - 224.0 Mpixel/s
     - 250.0 Mpixel/s
   * - row period (1,216 cycles)
     - 10.856 us
     - 9.728 us
   * - ``clk_fab`` cycles in a row period
     - 814.3
     - 729.6
   * - frame rate (1,536 rows)
     - 60.0 frames/s
     - 66.9 frames/s
   * - share of ``clk_fab`` cycles that keeps pace with capped rows
     - 31.4%
     - 35.1%
   * - most words waiting, fabric always ready
     - 132
     - 172
   * - record queue drain (129 cycles)
     - 1.152 us
     - 1.032 us

The frame rate takes the rows back to back at the nominal row period, with
no vertical blanking. The other figures are derived as follows:

* A centre row yields at most 256 words, its 255 numbered records and its
  row marker. The fabric keeps pace with a band of such capped rows if it
  takes a record in 256 of the ``clk_fab`` cycles of each row period. With
  a smaller share the backlog grows by the difference in every row until
  the writer cuts rows. The share rises at 125 MHz, so a fabric that
  takes between 31.4% and 35.1% of its cycles keeps pace with release 1.3
  but loses records in a long capped band of releases 2.0 to 2.2.
* The densest stream puts 255 records at the end of one row and 255 at the
  start of the next. The record queue empties 129 cycles after a row's last
  slot, and the next row's first slot follows 194 cycles after that slot,
  so the writer can write 512 words within 577 ``clk_pix`` cycles. The first
  word is offered one ``clk_pix`` cycle plus six ``clk_fab`` cycles after
  its write, and one word leaves in every ``clk_fab`` cycle after that. The
  table gives the words still waiting after the 512th write. This is well
  below the 510 entries in use at which the writer refuses records, so a
  fabric that is always ready loses no record in any band that the front
  presents.
* The record queue counts only ``clk_pix`` cycles, because the writer drops
  a record that finds no FIFO space instead of waiting for it. Its depth of
  128 and the row gap of 130 cycles (contour writer, Record queue) are the
  same in both releases, and only the time to drain it changes.

The FIFO's own bounds in time are given in Record FIFO and BIST access,
Bounds by release.

The bench run ``workload`` at ``+period_ns=8.0`` presents 32 centre rows of
234 to 240 candidates to a fabric that is always ready. It loses no record
to a full FIFO and streams 250.0 Mpixel/s (release 2.2's sign-off, run 28).
The rate is the bench's own stimulus; that the block keeps it rests on
sign-off setup of at least zero at 8.000 ns in the same run. ``tests/test_clock_ratio.py``
runs the contour writer with the record FIFO at 8.000 ns and 13.333 ns.
Pairs of capped rows at the shortest spacing leave at most 157 words
waiting, against 116 at 8.928 ns. A band of 36 capped rows comes out whole
with the fabric ready in 37% of its cycles. With one third, which is enough
at 8.928 ns, rows are cut from centre row 27 on.

Physical plan
-------------

The floorplan, the power grid and the scan chains are derived in
:doc:`floorplan`. The main figures of the trial netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - standard-cell area with scan flops
     - 2.35 mm2
     - first full synthesis, each flop taken as its scan twin
   * - outline
     - 1,932.0 x 2,899.3 um (1.5:1, west and east long)
     - 63% utilization of the core less macros with 10 um halos and less
       the pass-through corridor
   * - pass-through corridor
     - 64.26 um (17 rows) along the south edge
     - 145 bits on Metal3 and Metal5 between two register stages
   * - pin-edge channels
     - at least 60 um; 120 um between the facing LINK and FIFO pairs
     - an earlier 60 um LINK channel reached 139% of routing capacity at
       its mouth

SRAM read budget
~~~~~~~~~~~~~~~~

The 1024 x 32 macro's clock-to-output at the slow corner is about 7.25 ns,
7.6 ns with the 5% derate. With 0.268 ns of setup uncertainty and the read
register's setup, about 0.7 ns of the 8.928 ns period is left, and the
placed design shows 0.70 ns with ideal clocks. So each read register is
placed at its macro's pins, and the clock tree must reach the macro's clock
pin no later than the register's.

At 8.000 ns, with 0.240 ns of uncertainty, the same read has
no margin left with ideal clocks: the first placement read -0.20 ns on every
1024 x 32 macro (run 23). The clock tree therefore brings each macro's clock
pin ahead of its read registers. We ask 0.6 ns, and the tree built 0.42 to
0.62 ns, which left the reads +0.11 to +0.38 ns on the routed layout of run
23. FIFO0's and FIFO1's BIST read registers are placed in front of their own
output pins like the others, which took those reads from +0.35 and +0.16 ns
to +0.97 and +0.69 ns.

RTL freeze
~~~~~~~~~~

Release 1.1 freezes the RTL at commit 9818ec7. From there on an RTL change needs a reason from
a report, a review or a failing test, written in its commit and in the run records. The outline
that 63% utilization yields from the frozen netlist (1,884,583 um2 of cells and 303,643 um2
more for the scan flops, 20,919 flops) is fixed:

.. list-table::
   :header-rows: 1

   * - 
     - x (um)
     - y (um)
     - area (um2)
   * - die
     - 1,886.88
     - 2,831.22
     - 5,342,172
   * - core
     - 1,871.52 (7.68 to 1,879.20)
     - 2,816.10 (7.56 to 2,823.66)
     - 5,270,387

The sign-off configuration holds release 1.1 to this die and to 2,451,000 um2 of placed
standard cells: the frozen netlist with its scan flops and 12% for the clock trees, ties and
repair buffers. The specification's die-area limit stays at release 1.0's outline as a ceiling.

Release 2.0 freezes the RTL at commit db36735: release 1.3's function merged into the RTL
(commit b068ac7) and a copy of ``pair_valid`` for each line-store macro row. It keeps release
1.1's outline, pin places and pin order. The first synthesis at 8.000 ns gave 1,895,778 um2 of
cells and 304,514 um2 more for the scan flops (63.25% of the free rows), and the frozen RTL
adds two flops. The sign-off configuration ``zel_125`` holds release 2.0 to release 1.1's die
and to 2,502,000 um2 of placed standard cells: the outline's synthesized-cell budget of about
2,234,000 um2 (63% within the floorplan check's 1.5 points) and 12% for the clock trees, ties,
spare groups and repair buffers.

Release 2.1 changes the frozen RTL at commit 4ed0700, for a failing test: frame markers of
frames without slots could overrun the contour writer's event queue, so the front now presents
a frame's start only with its first run and drops a frame that ends before it (Front, Window
and slot tags). The change is one term of the tag sequencer and two assertions, and release
2.1 is held to release 2.0's die and cell area.

Release 2.2 changes the frozen RTL at commit 28c32cf, for a failing test: a frame cut by a
packet right after pair 3 of its row 6 could take the next frame's step-height floor, so the
gradient copies ``step_min`` with the threshold and the region and the contour writer copies
the gradient's copy (Step-height floor). The change is ten flops and one assertion, and release
2.2 is held to release 2.0's die and cell area.

Release 1.0 froze the RTL at commit 4a9ef5f, with 2,028,254 um2 of cells, 323,718 um2 more for
the scan flops and 22,302 flops, on a die of 1,932.48 x 2,899.26 um (5,602,762 um2) and a core
of 1,917.12 (7.68 to 1,924.80) x 2,884.14 (7.56 to 2,891.70) um (5,529,242 um2).

Record format
-------------

Records are 64 bits. Bit 63 is bit 16 of the x field, which no saturated
position sets, so it marks the two kinds of marker. Positions count in
pixels with whole values at pixel centres, so a step between pixels 999 and
1,000 of a row lies at x = 999.5. All fields are unsigned.

.. list-table:: Candidate record
   :header-rows: 1
   :widths: 8 14 8 10 26 34

   * - bits
     - field
     - width
     - format
     - unit and range
     - rounding
   * - 63:47
     - x, corrected
     - 17
     - U12.5
     - 1/32 pixel, 0 to 2,047 31/32, so bit 63 is 0
     - to nearest, ties away from zero, from 12 fraction bits, then
       saturated
   * - 46:30
     - y, corrected
     - 17
     - U12.5
     - 1/32 pixel, 0 to 1,535 31/32
     - as x
   * - 29:18
     - angle
     - 12
     - U12.0
     - 1/4,096 of a full circle, 0 toward +x (right), 1,024 toward +y
       (down), pointing from dark to bright
     - from the 18-bit full-circle sum z as ((z + 32) >> 6) mod 4,096, half
       up
   * - 17:8
     - step height
     - 10
     - U10.0
     - 4 grey levels, 0 to 1,023
     - (m' g + 2\ :sup:`15`) >> 16, half up, then saturated at 1,023
   * - 7:0
     - link
     - 8
     - U8.0
     - number of the linked candidate of the previous centre row (0 to
       254), 255 for none
     - exact

.. list-table:: Row marker (bit 63 = 1, bit 62 = 0)
   :header-rows: 1
   :widths: 8 56 8 28

   * - bits
     - field
     - width
     - range
   * - 61:51
     - centre row y
     - 11
     - 3 to 1,532
   * - 50:42
     - records of the row delivered, n; they are numbers 0 to n-1
     - 9
     - 0 to 255
   * - 41:33
     - candidates numbered in the row
     - 9
     - 0 to 255
   * - 32:17
     - records dropped since the last row marker that was written (sticky);
       it counts records only, so a refused or dropped row marker adds
       nothing to it
     - 16
     - saturates at 65,535
   * - 16
     - cut: a record of the row was refused by the full FIFO
     - 1
     -
   * - 15:11
     - zero
     - 5
     -
   * - 10:0
     - removed (release 1.3): candidates of the frame that the step floor
       removed in this row and in the rows since the frame's previous row
       marker was offered (see Removed count); zero in releases 1.1 and
       1.2, where bits 15:0 are zero
     - 11
     - saturates at 2,047

.. list-table:: Frame-end marker (bit 63 = 1, bit 62 = 1)
   :header-rows: 1
   :widths: 8 56 8 28

   * - bits
     - field
     - width
     - range
   * - 61:51
     - centre row of the frame's last slot; a frame that presents no slot
       has no markers
     - 11
     - 3 to 1,532
   * - 50:31
     - candidate records delivered in the frame
     - 20
     - saturates at 1,048,575
   * - 30:11
     - records dropped in the frame, and one for each of its row markers
       that was refused or dropped in an interruption
     - 20
     - saturates at 1,048,575
   * - 10
     - interrupted: records of the frame were lost to a reset
     - 1
     -
   * - 9
     - short: the frame ended before its 1,536th row
     - 1
     -
   * - 8
     - lost marker: a row marker of the frame was refused or dropped in an
       interruption
     - 1
     -
   * - 7:0
     - zero
     - 8
     -

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - LS0 to LS6
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - line store, word j holds pair j of a row as ``{8'b0, pixel 2j+1, pixel 2j}``
   * - GRID
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 33 x 25 offset grid, node (i, j) at address 33 j + i, ``{y offset, x offset}``
   * - LINK0, LINK1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - previous and current row lists, in ping-pong
   * - FIFO0, FIFO1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - record FIFO, low and high words; port A writes on ``clk_pix``, port B
       reads on ``clk_fab``

Every macro sits behind a wrapper (``zel_sram_1p1024``, ``zel_sram_1p256``,
``zel_sram_2p512``) whose read data goes straight into a register. A_DLY and
B_DLY are tied to 1 and the bit masks to all ones. The macros' clocks are not
gated: the memory enable stops an idle macro. A_BIST_CLK joins A_CLK.
