Floorplan, power grid and scan
==============================

The block is one flat level with twelve SRAM macros. The line store stands in two rows along
the south and north edges, with every pin edge facing the core. The correction, contour and FIFO
memories form a column on the east side. The pass-through bus runs in its own corridor below the
south row. The standard cells fill the middle, where the data flows from the pixel pins on the
west edge to the record pins on the east edge.

.. code-block:: text

   north   LS4 R0 | LS5 R0 |  clk rst scan test bist pins  | LS6 R0
                                                          GRID R0
   west    pix_ pins      window  gradient  lanes  solver  LINK1 R0 / LINK0 MX
                                           correction     FIFO1 R0 / FIFO0 MX   rec_ pins (east)
   south   LS0 MX | LS1 MX |  opening  | LS2 MX | LS3 MX
           corridor: pass_in_ pins, stage 1 ............ stage 2, pass_out_ pins

The scripts find every macro by its master and the end of its instance path, so the figures
below follow from the settings and the netlist. They are those of release 1.1's RTL freeze
(commit 9818ec7), from the floorplan stage's log.

Outline
-------

The die is 1.5 times as tall as it is wide. The utilization counts the standard-cell area at the
floorplan, with every flop already counted as a scan flop, against the core area less the macros
with their 10 um halos and less the pass-through corridor. The floorplan script bisects the core
width until that ratio reaches 63%, then snaps the width to the site grid and the height to whole
rows. At the RTL freeze the width is fixed in the settings (``frozen_core_width``), so later
netlists keep the outline.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.1
     - release 1.0
   * - cells of the synthesized netlist
     - 1,884,583 um2
     - 2,028,254 um2
   * - scan flops over plain flops
     - 303,643 um2 (20,919 flops)
     - 323,718 um2 (22,302 flops)
   * - cell area at the floorplan
     - 2,188,226 um2
     - 2,351,972 um2
   * - core
     - 1,871.52 x 2,816.10 um
     - 1,917.12 x 2,884.14 um
   * - die (7.68 um and 7.56 um margins)
     - 1,886.88 x 2,831.22 um (5,342,172 um2), height/width 1.5005
     - 1,932.48 x 2,899.26 um (5,602,762 um2), height/width 1.5003
   * - macros and halos inside the core
     - 1,671,399 um2
     - 1,671,399 um2
   * - corridor (17 rows)
     - 120,264 um2
     - 123,194 um2
   * - free area by geometry
     - 3,478,724 um2, utilization 0.629
     - 3,734,649 um2, utilization 0.630
   * - free area in rows after cutting, less the corridor
     - 3,463,797 um2, utilization 0.632
     -

The outline's width does not go below about 1,827 um while its arrangement stands: the south row
holds four 1024x32 macros of 416.64 um, the three 20 um gaps between them and the opening of at
least 120 um that the pass-through stages' clock, scan and tie nets need, and the east column's
60 um of clearance lies beyond it. Release 1.1's width leaves the opening at 164.64 um.

The arrangement is that of release 1.0, scaled to the smaller core. The data still flows from
the pixel pins at mid-height on the west edge through the window, gradient and lanes to the
correction, contour and FIFO memories in the east column and the record pins on the east edge.
The line store's seven macros are read together on every active cycle by the window at the west
and middle of the core, so they stay in the two long rows along the south and north edges, with
their pins facing the core; the east column keeps the grid above the link pair and the FIFO pair
at the record pins; the corridor stays under the south row. A narrower core shortens the rows'
reach to the window and the column's reach to the lanes by the same 45.6 um, and moved no macro
past another.

Macros
------

Release 1.1's positions, from the floorplan stage's log:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um, die)
     - placement rule
   * - LS0, LS1
     - MX
     - (7.68, 83.16), (444.48, 83.16)
     - south row, west group, pins up
   * - LS2, LS3
     - MX
     - (1,025.76, 83.16), (1,462.56, 83.16)
     - south row, east group, LS3 flush with the east edge
   * - LS4, LS5
     - R0
     - (7.68, 2,483.46), (444.48, 2,483.46)
     - north row, pins down
   * - LS6
     - R0
     - (1,462.56, 2,483.46)
     - north row, flush with the east edge
   * - GRID
     - R0
     - (1,462.56, 2,026.08)
     - top of the east column
   * - LINK1, LINK0
     - R0, MX
     - (1,462.56, 1,606.50), (1,462.56, 1,364.58)
     - facing pair, 123 um shared channel
   * - FIFO1, FIFO0
     - R0, MX
     - (1,193.28, 880.74), (1,193.28, 540.54)
     - facing pair, 120 um shared channel, record pins at its mouth

- Every macro's lower edge lies a whole number of rows from the core edge and its x on the site
  grid, so no row piece shorter than 14 um is left beside a macro. The rows are cut 10 um around
  every macro, and a hard placement blockage covers each macro with its halo.
- Macros side by side are 20 um apart, so their halos meet and no row piece is left between them.
- A pin channel is at least 60 um deep. A facing pair shares a channel of 120 um, since both
  macros' pins enter it and it opens on one side only. A soft placement blockage keeps the
  global placer's logic out of the shared channels, and the repairs may still use them. With
  60 um and no blockage the LINK channel's mouth reached 139% of the router's capacity at the
  first placement.
- The east column stands at least 60 um clear of the channels of the south and north rows, so
  the nets of LS3 and LS6 can leave their channels along the whole row.
- The south row keeps an opening of 164.64 um between LS1 and LS2 (198 um in release 1.0). The clock, scan and tie
  nets of the pass-through stages reach the corridor through it, since Metal1 to Metal4 are
  blocked over the macros.
- The north row keeps its gap between LS5 and LS6 for the clock, reset, scan, test and BIST pins.

Pass-through corridor
---------------------

The corridor is 17 rows (64.26 um) along the south core edge, under an exclusive region. Only
the group of the pass-through is placed in it. Stage 1 (145 registers) is packed in bit order of
its pins 40 um from the west core edge, and stage 2 the same distance from the east edge. Both
are held in place. The repeaters and tie cells that the repairs put on the bus join the
corridor's group before each legalization, so they stay inside. The bus then never crosses the
SRAM floor. Its pins lie on Metal3 at the corridor's height (up to the south row's lower edge).

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``pix_*``
     - west
     - 120 um centred on mid-height
   * - ``pass_in_*``
     - west
     - from the corner to the south row's lower edge
   * - ``pass_out_*``
     - east
     - from the corner to the south row's lower edge
   * - ``rec_*``
     - east
     - the FIFO pair's channel
   * - ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``, ``bist_*``
     - north
     - the gap between LS5 and LS6

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north edge. The tracks
of Metal1 to Metal5 are laid on the cells' grid, 0.48 um in x and 0.42 um in y.

Releases 1.0 and 1.1 let the pin placer place each group in its span. Releases 1.2 and 1.3 kept
release 1.1's pins, since they were ECOs on its layout. Release 2.0 is a new layout that must fit
a chip floorplan built for release 1.3, so the floorplan places every signal pin exactly where
release 1.3 has it, from ``flow/pin_places.csv`` (written by ``scripts/pin_places.py`` from
release 1.3's routed DEF). Left to the placer, release 2.0's north-edge pins moved by up to
140 um. ``make check-pins`` writes the pin tables of the integration notes from the routed DEF
and fails unless they equal the committed ones.

Power grid
----------

The grid has Metal1 rails (0.44 um) on every row, TopMetal1 straps running north to south, and
Metal5 straps over the macros. The rails reach the TopMetal1 straps through via stacks at every
crossing. The Metal5 straps cross each macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!), which
join the block's VDD and VSS, and meet the TopMetal1 straps above the macro. The block's supply
pins are its TopMetal1 straps, and TopMetal2 is left to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of each net
     - where
   * - Metal1
     - 0.44 um
     - 7.56 um
     - rows
   * - Metal5
     - 2.6 um
     - 25.2 um
     - over the macros
   * - TopMetal1
     - 3.2 um
     - 75.6 um
     - whole block

Metal5 carries no core straps. The plan placed horizontal Metal5 straps in the core as well, but
Metal5 runs parallel to the Metal1 rails, so a core strap crosses no rail and carries no rail
current. The grid tool connects the layers of a grid in order, so it reads every band of rails
between two Metal5 straps as an unconnected channel (PDN-0178, one warning for each of 39 bands)
and stops when it cannot repair them (PDN-0179). A strap laid over a rail of its own net could
only join that rail by vias along its whole length, which would close Metal2 to Metal4 under it.
The rails therefore reach the TopMetal1 straps directly, through one via stack at each crossing,
and Metal5 is used only over the macros, where it crosses their Metal4 supply pins.

On release 1.1's layout sign-off read a static drop of 0.114% on VDD and 0.098% on VSS (run 15).
The built grid was judged in detail on the layout of run 06 with the chip's landing points as sources and
the workload's power (82.9 mW at the typical corner):

.. list-table::
   :header-rows: 1

   * - figure
     - built grid
     - limit
   * - static drop, VDD
     - 2.56 mV (0.213%)
     - 36 mV (3%)
   * - static drop, VSS
     - 1.44 mV (0.120%)
     - 36 mV (3%)
   * - via stacks from Metal1 to TopMetal1
     - 6,643 on VDD, 6,846 on VSS, each 8 cuts on Via1 to Via4 and 3 on TopVia1
     -
   * - worst stack current (VDD, x = 64 um, y = 435 um)
     - 0.19 mA
     - 3.2 mA (Via1 to Via4, 0.4 mA a cut), 4.2 mA (TopVia1, 1.4 mA a cut)
   * - worst Metal1 rail current
     - 0.14 mA
     - 0.44 mA (1 mA/um on a 0.44 um rail)
   * - worst TopMetal1 strap current
     - 0.62 mA
     - 48 mA (15 mA/um on a 3.2 um strap)
   * - area of the stacks' landing pads, share of the core
     - Metal2 0.43%, Metal3 0.31%
     -
   * - Metal4 and Metal5 pads and straps, share of the core
     - Metal4 1.8%, Metal5 7.9% (over the macros only)
     -

The current limits are the technology LEF's average current densities. The worst stack, the
worst rail segment and the worst VDD drop all lie in the row at y = 435 um near the west edge.
Each TopMetal1 strap's column of stacks interrupts the Metal2 and Metal4 tracks under its
3.2 um once in every 7.56 um of rail pitch, which takes 7 of every 79 vertical tracks from long
routes. Core Metal5 straps would have added no current path to the rails, and at the macro grid's pitch
(2.6 um of each net every 25.2 um) they would have taken a further 21% of Metal5 in the core
from the signal routing.

The plan gives no power yet, so we estimate it at the typical corner (1.2 V, 112 MHz):

- line store, seven 1024x32 reads per active cycle at 59 pJ each (the macro's Liberty), 84% of
  cycles active: 39 mW, and GRID 6 mW
- LINK and FIFO macros, taken at 30 pJ and 40 pJ an access: 16 mW
- 22,302 flops at 8 fF switched each cycle, clock pin and local wire, with no clock gating: 29 mW
- 90,600 other cells at 5 fF and an activity of 0.15: 11 mW
- clock tree, 30% of the flops' share: 9 mW

That is about 110 mW, or 92 mA. Spread over the core it is 17 mA/mm2, and we design for three
times that (50 mA/mm2) in the densest logic. The limit is 3% of 1.2 V, 36 mV on each rail,
measured from the chip's feed. We assume that the chip's TopMetal2 straps land on our TopMetal1
straps every 150 um along each strap. The integration notes must state that pitch, and
sign-off takes those landing points as its sources.

.. list-table::
   :header-rows: 1

   * - part of the path
     - current
     - drop
   * - TopMetal1 strap between landing points (0.021 ohm/sq, fed at both ends)
     - 0.56 mA a landing point
     - 0.07 mV
   * - Metal1 rail between straps (0.135 ohm/sq)
     - 28 uA a crossing
     - 0.08 mV
   * - via stack from Metal1 to TopMetal1 (about 5 ohm)
     - 28 uA
     - 0.14 mV
   * - Metal5 strap over a 1024x32 macro (5.5 mA over 13 straps, 38 um to TopMetal1)
     - 0.41 mA a strap
     - 0.6 mV

The block's own static drop is then about 1 mV, far inside 36 mV. The widths are set by the
current limits and by what the chip's share of the drop can use, not by our own drop. A
TopMetal1 strap carries at most about 1 mA against 48 mA allowed (15 mA/um), and a Metal5 strap
0.4 mA against 5.2 mA. The straps take 8.5% of TopMetal1 and, over the macros only, 21% of
Metal5. These figures rest on the estimate above and on a hand calculation. The sign-off IR run
with the landing points as sources has not been made.

Scan
----

Every flop is rebuilt as the scan flop of its reset kind after the floorplan and before the grid
(sg13g2_dfrbpq to sg13g2_sdfrbpq, sg13g2_dfrbp to sg13g2_sdfrbp, at both drive strengths). Flops
without a reset were synthesized with RESET_B tied high, so they take the same masters.

The chains are stitched by location after the first global placement. Each flop's clock is
followed back through clock gates and buffers to its port. The clk_pix flops are cut into 15
stripes of equal count from south to north, one per chain, and each stripe is walked in bands
of 37.8 um, east and west in turn. Chain 15 holds the clk_fab flops, so no chain crosses clocks.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. A chain that would end on the first stage of
a synchronizer (``zel_sync`` or ``zel_reset_sync``) ends on the flop before it. The scan enable
pins of all flops hang on ``scan_enable``, which the design repair buffers as a tree of its own.

Once the clock trees are built, each chain is ordered again (``flow/scan_order.tcl``). It keeps
its flops and its course by location, but when the course meets a flop it takes the chain's other
flops of the same leaf clock net next, nearest first. A shift between two flops of one leaf net
has no clock skew and no derate on a clock path of its own, so it meets hold without a buffer.
Stitched by location alone, 15,736 of the 22,286 scan hops crossed from one leaf net to another,
and about a third of all hops drew a hold buffer, every one of them such a crossing; ordered by
leaf, 4,406 hops cross. The clock tree stage records the new order in its ``scan_chains.txt``.

Behind a clock gate that holds at most 64 of a chain's flops, such as a record-queue entry, the
chain takes all of the gate's flops as soon as its course meets one of them, a leaf net at a
time from the latest clock arrival to the earliest (the timer's early arrival once the trees are
built). The gate's 63 flops hang on up to eight leaf nets, and the entries' flops are
interleaved in placement, so a chain used to pass from an entry's leaf to a leaf of another
entry, often a later one. A shift between two leaves of one gate now never goes to a later
clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - clk_pix
     - 1,462
   * - 14
     - clk_pix
     - 1,456
   * - 15
     - clk_fab
     - 378

Placement
---------

Global placement is timing-driven at a target density of 0.72. The netlist has one tie cell for
each constant, and 20,005 reset pins of flops without a reset hang on the high one (release 1.1;
20,557 in release 1.0). The tie
nets are held whole through global placement, which would buffer them like any other net. After
stitching, the loads of each tie net are taken in bands of 20 um across the core, east and west
in turn, and shared out in groups of eight, the kit's fanout limit, each with a tie of its own
at its middle. The design repair adds ties where a group spans too much wire. The design repair and the setup repair then run at the slow corner with the
functional constraints (5% derates, 3% setup uncertainty), each followed by detailed placement.
The clocks are still ideal. A global route at the end gives the congestion.

.. list-table::
   :header-rows: 1

   * - result after placement (slow corner, ideal clocks)
     - value
   * - clk_pix worst slack, TNS
     - +0.665 ns, 0
   * - clk_fab worst slack, TNS
     - +3.76 ns, 0
   * - link loop (paths into the link window registers)
     - +2.44 ns
   * - SRAM read, 1024x32 macros to their read data registers
     - +0.665 to +0.689 ns
   * - SRAM read, LINK macros
     - +2.20 ns
   * - FIFO port A to its BIST read register, port B to its read data register
     - +0.70 ns, +4.64 ns
   * - utilization after repair (report_design_area)
     - 72%
   * - global route, overflow
     - 17 tracks, worst gcell 105%, 0.3% of the die above 100%

From the netlist through placement the flow takes about 30 s on four threads, and synthesis
adds about 45 s.

Clock trees
-----------

``clk_pix`` and ``clk_fab`` each get a tree from the placed design (``flow/cts.tcl``), with leaf
clusters of at most eight sinks (the kit's fanout limit binds the leaves), no buffer distance, a
skew bound of 0.3 ns for the builder, and its nets priced and routed on Metal3 to Metal5. The
builder sees the nominal wire capacitance; timing and repair after the tree still see each
corner's capacitance. On release 1.1's netlist a tree built on the slow RC corner's
capacitance, 12% higher, took 5,623 um2 more of clock buffers and 0.61 mW more, and left four
hold misses at the slow corner (run 15). On release 1.0's RTL the same comparison went the other
way by about 1 mW, within the spread of the clock power from one placement to the next; release
1.0's rise of the clock power over run 06 went with its buffered tie nets (run 15). With a
buffer distance of 160 um the builder had chained buffers across the die in 54 levels and
5.6 ns of latency (see the run records); without one the ``clk_pix`` tree has 12 to 15 levels
of buffers from the port to a flop on the layout of run 10 (10 to 14 on a trial layout of run
09), and 1.9 to 2.2 ns of mean latency at the slow corner on the layouts of runs 09 and 10.

The depth is set by the clock gates and the die's span, not by the early sinks. Of the 21,924
``clk_pix`` flops, 19,100 sit behind one of the 234 clock gates. The gates are fed 6 to 9 levels
down the tree, and each gate's own tree adds the gate and 2 to 5 levels more, since the kit's
gate (``sg13g2_slgcp_1``) is a weak driver. The builder pads the ungated flops to the same
arrival. The SRAM branches are the short ones (7 to 10 levels): built without the SRAM and
pass-through leads, the tree was no shallower (flops at 11 to 14 levels, 2.11 ns mean against
2.07 ns), while the line-store reads lost 0.55 ns of slack and FIFO1's BIST read kept only
+0.11 ns (run 09 in the run records). The leads therefore stay.

Two groups of sinks are asked for early arrival. The SRAM clock pins come 0.6 ns ahead of the
registers, because each macro's read into its read register is the tightest path of the block
(see the SRAM read budget in the specification) and because the SRAMs hold their write data
for up to 0.84 ns after the clock at the slow corner. After the tree is built, a macro clock
pin that is the only load of its leaf buffer moves up to the net in front of it, which saves
that buffer's delay. The pass-through registers are the farthest sinks and are asked 0.1 ns
ahead, so that they come out near the tree's mean arrival. The builder answers this lead
unevenly: 0.2 ns put them 0.22 ns ahead of the mean on one layout and, with the leaf buffers
moved as below, 0.39 ns after it on another; 0.1 ns gave 0.17 and 0.24 ns after it (runs 09 and
10). The pass-through corridor is
opened to the builder while it works, so the registers share about 40 leaf nets instead of one
each. The builder places those leaf buffers above the south row, about 400 um from their
registers, and a leaf net that detoured round the macros reached 0.34 ns of clock slew at the
typical corner, so each is moved to the middle of its registers inside the corridor.

The record port's 64 output registers sit behind one clock gate, whose branch the builder
balances coarsely: they came 0.25 to 0.46 ns after the ``clk_fab`` mean in run 06, close to the
0.5 ns port skew limit. They are asked 0.25 ns ahead. The builder moves them by more than is
asked (0.35 ns put them 0.04 to 0.19 ns ahead of the mean), and with 0.25 ns every ``clk_fab``
port register is within 0.19 ns of the mean (runs 09 and 10).

The tree's cells are then held against the repairs, every switching port meets a buffer, and the
constraints are read again with propagated clocks, so that the port budgets count from the
built tree. A buffer inserted on a net takes all of its loads, so the loads inside the block
that read an output are moved back to the input of the output's buffer, which then drives its
pin alone: the chip's load and coupling on the wire to the pin reach no register or gate of the
block. The final stage counts the input loads on output pin nets, and the routed-design check
requires none.

Repair, routing and ECO
-----------------------

After the tree, the design repair, setup repair (0.05 ns margin) and hold repair (0.05 ns margin,
above the SDC's hold uncertainty) run at the slow and fast corners in both modes, twice, each
followed by detailed placement (``flow/cts.tcl``). The scan enable and test mode nets are freed
from case analysis for the design repair alone, so that their slew is repaired.

Global routing (``flow/route.tcl``) uses the cells' track grid, 0.48 um in x and 0.42 um in y,
with capacity adjustments of 0.3 on Metal2 and 0.15 on Metal3 to Metal5; it must end without
overflow. The repairs run again on the global routes, then antenna repair with diodes at a 10%
margin below the allowed ratios, and detailed routing starts only if setup at global route is
no worse than -0.3 ns.

The ECO stage (``flow/eco.tcl``) reads the routed database, extracts it with the kit's rules,
which sign-off uses too, repairs setup and the hold endpoints that fail, and routes the changed
nets again. It repairs failing hold endpoints only: asked for a margin of zero or more, the
repair also pads endpoints that meet hold narrowly, which on one layout added 948 buffers and
took the wires off 912 nets with no endpoint failing. Fill and the final views follow in
``flow/finish.tcl``.

Release 2.0 spare groups and FIFO read registers
------------------------------------------------

Release 2.0 seeds its spare groups in the placement stage (``flow/spares.tcl``), right after the
first global placement, instead of in an ECO on the routed layout. There are 155 groups on a
147 um grid, each kept two rows clear of the macro halos (12 um) and of the corridor, so that
legalization cannot push a cell into a halo. The kinds and the ties are those of release 1.2.
The flops' clocks are joined to the ``clk_pix`` port net before the trees are built, so the tree
builder puts every spare flop on a free-running leaf (155 flops on 137 leaves in the trial
build). Release 1.3 had to move the clock pins of all 30 spare flops that it used, because the
ECO of release 1.2 had hung most of them behind clock gates. ``make spare-clocks`` follows each
spare flop's clock to the port on the final layout and fails on a clock gate in the way.

The BIST read registers of FIFO0's and FIFO1's port A drive the BIST's read multiplexer near the
north pins, and the placer had left them up to about 1.2 ns of wire from their macros. After the
first global placement each of them is placed just outside the macro's halo in front of its own
output pin (``flow/macro_registers.tcl``), and the legalizer takes it to a free site. On the
routed layouts of run 23 that took the two BIST reads from +0.35 and +0.16 ns to +0.97 and
+0.69 ns.

Release 1.2 ECO and spare cells
-------------------------------

Release 1.2 is built by ``flow/release_eco.tcl`` on release 1.1's database after the ECO stage
and before fill, and then takes the same fill and final views. Every cell of that database is
locked while new cells are legalized and while the repairs run, and keeps its size; the script
fails if one has moved, changed size or gone.

- The change's 154 cells (30 scan flops and 124 gates) start at the mean place of the registers
  and nets that they connect to, and are legalized into free sites.
- New flops take a clock leaf of the free-running tree within 40 um, or a new leaf buffer that
  copies the path from a parent net down to a leaf, so that every flop stays at the depth of
  the others. They join the nearest chain of their clock ahead of the next flop's scan input,
  and the ECO writes its own stitch record.
- A load on an existing net takes the nearest net of that net's buffer tree with a free load
  (the kit's fanout limit is 8), or a new buffer on it.
- The spare groups lie on a 149 um grid over the core, off the macros by 12 um and off the
  corridor; the pitch is the largest that gives at least the 150 groups of
  ``eco/release-1.2.toml``, a number that the cell-area goal sets.
  A spare flop takes the nearest clock leaf of ``clk_pix`` with a free load, behind a clock gate
  or not, since the free-running tree has only about 60 free loads.
- Repairs run on the global routes, at failing endpoints only and with no margin, and then the
  touched nets are routed again.
