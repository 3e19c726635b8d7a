Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan found five
more cases. The plan of release 1.2, a functional ECO on release 1.1's
routed layout that adds ``step_min``, was reviewed in the same way (E1 to
E3), and so was the plan of release 1.3, a metal-only change in release
1.2's spare cells that reports the removed candidates in the row marker
(M1 to M4). The plan of release 2.0, the 125 MHz speed grade on new base
layers in release 1.3's outline, was reviewed by working the 8.000 ns period
through every path class, the clock ratio's bounds and the fixed outline's
area (F1 to F5). Each row gives the case that fails, its severity, the fix now in the
specification, and the test or run that covers it. Rows marked *open* are
not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The record queue (8,192 scan flops and their multiplexers, 0.6 to
       0.8 mm2) does not fit the first estimate of 1.8 mm2 of cells; a core
       drawn for that estimate starts near 80% utilization.
     - serious
     - Cell area counted bottom-up at the first synthesis, the outline set
       from it at 63% utilization.
     - First synthesis area report by unit; floorplan utilization figure
       (runs record of the trial netlist).
   * - R2
     - A 7 x 8 window loaded in whole pairs cannot hold columns 2k-3 to 2k+4
       for both pixels of pair k.
     - serious
     - A 7 x 10 window; slot k is the pair (2k, 2k+1); one extra shift after
       each row.
     - Front unit test; bench run ``borders`` (candidates on both pixels of
       a pair, at x = 3 and x = 2044).
   * - R3
     - A fabric reset alone with 50 records waiting zeroes the read pointer,
       hands the fabric 300 entries again, and makes four Gray bits jump on
       the write side.
     - serious
     - The FIFO resets as one unit from either reset; records resume at the
       next frame start.
     - FIFO unit test (each reset alone at several pointer phases); bench
       run ``resets``.
   * - R4
     - With the fabric stalled for three rows the FIFO refuses records in
       mid-row, which shifts the numbers of later candidates and breaks the
       next row's links silently.
     - serious
     - Marker entries kept free, the rest of a row dropped once one record
       is refused, the marker says where the row was cut, sticky drop
       counts.
     - Contour unit test; bench run ``stall``.
   * - R5
     - A candidate at x = 3.20 with a -3.23 pixel grid offset gives -1/32,
       which wraps onto the marker code, and its cell index reads the
       previous grid row.
     - serious
     - Grid cell clamped, corrected x and y saturated to the image, markers
       marked by x bit 16.
     - Correction model and unit tests; bench run ``borders``.
   * - R6
     - A pixel reset drops frame-store writes, and its asynchronous
       assertion can drop ``pass_out_valid`` inside the neighbour's setup
       window.
     - serious
     - Pass-through stages without reset or clock gate.
     - Every bench run checks the two-cycle latency, run ``resets`` with
       reset pulses during writes, on RTL and netlists.
   * - R7
     - A link pointer that moves only on candidates is still at word 0 of
       the previous row at slot 500, so a candidate at x = 1000 gets no link
       where the model gives 200.
     - serious
     - The head of the link window drops in every slot.
     - Contour model and unit tests; bench run ``links``.
   * - R8
     - Angles rounded to 10 bits bend the 22.5 degree rule: 12-bit angles 0
       and 257 link, 1 and 258 do not.
     - minor
     - The rule is stated on 10-bit codes with its tolerance of 0.35 degree.
     - Contour model tests at the rounding boundary.
   * - R9
     - BIST can break the macros' rule on enable changes, and port B of the
       FIFO macros has no timed BIST route.
     - minor
     - BIST only with both resets asserted, the enable switched through a
       register with idle cycles, port B covered by functional reads of all
       512 addresses.
     - BIST unit test; bench run ``bist``.
   * - R10
     - The east column turns the pin channels of LS3 and LS6 into dead ends,
       leaving about 195 nets one 60 um mouth.
     - minor
     - The east column stands 60 um clear of both rows' channels.
     - Floorplan check; global-route congestion of the first placement and
       of the first routing (run records 1 and 3).
   * - R11
     - IR drop fed from every strap reads under 1% and tests nothing.
     - minor
     - Sign-off is fed at the chip's TopMetal2 landing points stated in the
       integration notes.
     - The sign-off IR check, fed from the landing points generated from the
       routed DEF; *open*: that run has not been made.
   * - R12
     - The pass-through corridor counted as free area either fills with
       data-path cells or, blocked, pushes the rest above 63%.
     - minor
     - A 60 um corridor under a placement blockage, left out of the free
       area.
     - Floorplan check; layout picture.
   * - S1
     - Steering records to the two 64-entry queues by lane overflows lane
       0's queue within the 255-candidate cap: 85 slots with both
       candidates, then 85 with only the even one, need 85 entries.
     - serious
     - Records are steered to the banks by the low bit of the candidate
       number, so a pair always uses both banks and neither exceeds 64.
     - Contour model and unit tests with that row.
   * - S2
     - Carrying one domain's reset into the running other domain with an
       asynchronous assertion clears ``rec_valid`` and the read pointer
       inside the fabric's setup window, or the write pointer while the
       contour writer uses it.
     - serious
     - Each reset reaches the other domain through a synchronizer; both
       sides stop on their own clocks before the pointers clear; the
       minimum reset length includes the sequence.
     - FIFO unit test (resets at every phase); bench run ``resets``.
   * - S3
     - With the fabric stalled to the end of a frame, row markers take the
       two reserved entries and the frame-end marker is lost, so software
       waiting for it hangs or merges two frames.
     - serious
     - Row markers enter only with two or more entries free, which keeps
       the last for the frame-end marker; a refused row marker's drops go
       into the frame totals.
     - Contour model and unit tests; bench run ``stall``.
   * - S4
     - With previous-row candidates at pairs 10 to 13, a candidate at pixel
       25 should link to pixel 26, but the three-word window still lacks pair
       13 in slot 12.
     - serious
     - The head drops at the end of slot k when its index is below k, and
       prefetched words behind the window refill it every cycle.
     - Contour model and unit tests with that case; bench run ``links``.
   * - S5
     - After a pixel reset in mid-frame, rows without a frame start cannot
       be told from configuration packets.
     - serious
     - A packet's first word carries ``pix_frame_start`` without
       ``pix_row_start``, which no pixel row uses; packets are accepted
       only on that mark.
     - Front model and unit tests; bench run ``resets``.
   * - E1
     - Spare scan flops and the 30 flops of ``step_min`` (pending, shadow
       and the contour writer's copy) placed by the ECO without a clock-tree
       leaf, ``scan_enable`` or a place in a chain stay unclocked or out of
       scan, and release 1.1's stitch record no longer describes the chains.
     - serious
     - Every spare scan flop and every new chain member takes a clock leaf
       and ``scan_enable`` and sits in a chain. The ECO writes its own
       stitch record.
     - ``make checks-1.2`` on release 1.2's routed netlist (run 17): scan
       shift through all 16 chains against the ECO's stitch record
       ``build/zel12/eco/scan_chains.txt``, the clock report (21,102 flops
       timed), and the sign-off command's clock checks (21,116 clock pins).
   * - E2
     - Sizing the ECO by the free sites of release 1.1's rows, with spare
       groups and hold buffers added until they fill, passes the die but
       breaks the cell-area goal that sign-off holds release 1.1 to.
     - serious
     - The cell-area goal of 2,451,000 um2, not the free sites, bounds the
       ECO: about 150 to 180 spare groups, and hold repaired only at the
       endpoints that fail.
     - The goals check of ``signoff/zel_eco.toml`` (run 17: 2,446,270 um2
       with 153 groups and 221 repair cells).
   * - E3
     - One register map cannot serve both releases. Release 1.1 skips
       address 5 and release 1.2 takes it as ``step_min``, so a stream that
       writes address 5 has other words in each release. The ``framing``
       case does so: its last frame has a floor of 77 under release 1.2,
       which its steps of 538 and more all pass.
     - serious
     - A register map per release in the interface notes, the floor's rule
       and frame rule in the specification, and a model with the release as
       a parameter (1.1 unless given).
     - Model tests in ``tests/test_step_floor.py``:
       ``test_release_1_1_skips_register_5``,
       ``test_release_1_2_removes_candidates_below_register_5``,
       ``test_addresses_past_step_min_are_skipped_by_release_1_2``,
       ``test_unknown_release_is_refused``,
       ``test_committed_case_gives_the_same_words_under_release_1_2``,
       ``test_markers_count_only_passing_candidates``,
       ``test_removed_candidates_are_not_capped``,
       ``test_removed_candidates_are_left_out_of_the_previous_row``,
       ``test_floor_change_applies_from_the_next_frame``,
       ``test_frame_below_the_floor_has_only_its_frame_end``,
       ``test_step_floor_case_matches_its_generator`` and
       ``test_step_floor_case_differs_between_releases``; bench run
       ``step_floor`` on release 1.2's RTL.
   * - M1
     - Release 1.2's ``step_floor`` case does not keep its words under
       release 1.3: its frames 1 and 4, at the floor of 598, remove 30% to
       70% of their candidates, so each of their row markers carries a
       count where its ``expect.hex`` holds 0. A plan that every committed
       case keeps its words would fail release 1.3's bench on it.
     - serious
     - Only the eleven runs of release 1.1's bench keep their words under
       release 1.3. ``step_floor`` and its expectation belong to release
       1.2 and stay as they are; release 1.3 has its own expectation of
       those frames, from the model at release 1.3, in the new case
       ``removed_count``, which replaces ``step_floor`` as release 1.3's
       twelfth bench run. The specification states both.
     - The all-cases model test
       ``test_every_committed_case_under_every_release`` in
       ``tests/test_removed_count.py`` (only ``step_floor``'s row markers
       at the floor of 598 differ, in bits 10:0 alone); release 1.3's
       bench run ``removed_count``.
   * - M2
     - The model's front fix turns the strict expected failure of
       ``test_block_frame_boundary_at_the_closest_spacing`` into a failing
       test, so the fix cannot land without the mark; and the fault's
       scope was stated for slot 1 alone, while a frame of six full rows
       whose seventh row is cut at pair j presents centre row 3 with slots
       1 to j - 3.
     - minor
     - The fault stated for any j: the model's front gives centre row 3's
       slots 1 to j - 3, as the tag sequencer rules and the RTL do. The
       expected-failure mark is removed in the same change as the fix,
       and every committed case is regenerated to show that its words
       stay the same.
     - ``test_block_frame_boundary_at_the_closest_spacing`` on the patched
       RTL (passes); the model tests, which regenerate every committed
       case and compare it.
   * - M3
     - A spare gate driving about 350 um of wire at the slow corner takes
       0.49 to 0.80 ns a stage (inv_1 0.49, mux2_1 0.59, nand2_1 0.65,
       nor2_1 0.78, a21oi_1 0.80 ns), so an 11-bit counter whose carry
       ripples across spare groups does not fit the period after the
       compare at the capture stage.
     - serious
     - The count in slices, a low slice at the capture stage and a high
       slice one cycle later, with the carry between them registered;
       each path costed from the slow Liberty before mapping.
     - The costing and the four layouts in run 20, and the slack check of
       release 1.3's sign-off (``zel_metal``, run 21: the new logic's worst
       path +0.501 ns at the slow corner).
   * - M4
     - No antenna repair keeps release 1.2's base layers, since any diode
       is an added cell; a metal-only change that meets an antenna
       violation has no cell to fix it with.
     - serious
     - Diode insertion off, long runs on Metal4 and Metal5, the antenna
       check read before GDS, and a net that still fails recorded as a
       resource that ran out.
     - ``check_antennas`` before GDS and the antenna check of release
       1.3's sign-off (runs 20 and 21): no violation, with metal bridges
       alone.
   * - F1
     - FIFO1's port-A read into its BIST read register has +0.461 ns at
       8.928 ns, so about -0.44 ns at 8.000 ns. The register sat about
       1.2 ns of wire from the macro, and a clock lead buys only about
       0.92 ns of slack for each ns asked, so the planned 1.0 ns lead
       leaves the path at about -0.07 ns.
     - serious
     - The port-A read registers of FIFO0 and FIFO1 are placed in front of
       their own output pins after the first global placement, as the
       line store's and the grid's sit at theirs; the lead stays 0.6 ns.
     - The macro read reports of runs 23 and 24: the two BIST reads went
       from +0.35 and +0.16 ns to +0.98 and +0.99 ns in the flow; release
       2.0's sign-off (run 24) has +0.213 ns on its worst path, a
       line-store read.
   * - F2
     - The fixed outline leaves about 46,000 um2 of cells above release
       1.1's netlist before the floorplan check's 63% within 1.5 points
       fails, and the plan set no area budget; a first synthesis for speed
       would read about 64.7%.
     - serious
     - A synthesized-cell budget of about 2,234,000 um2 with scan flops,
       measured at the first synthesis at 8.000 ns with the area goal kept;
       new flops and upsizing are charged against it, retiming comes ahead
       of new stages, and a larger outline only as a declared chip
       floorplan change.
     - The first synthesis's record (run 23: 2,200,292 um2, 63.25%), the
       floorplan check in CI, and the cell-area goal of release 2.0's
       sign-off (run 24: 2,457,740 of 2,502,000 um2).
   * - F3
     - The bench computes the pixel rate from its own stimulus and the
       gate-level runs carry no delays, so a netlist short of 8.000 ns
       would still print 250.0 Mpixel/s in all twelve runs.
     - minor
     - The documents state that 250 Mpixel/s rests on sign-off setup of at
       least zero at 8.000 ns at both corners, and cite that run; the bench
       at 8.0 ns stays as the check of overflow at the new clock ratio.
     - Release 2.0's sign-off timing (run 24: setup +0.213 ns at 8.000 ns)
       and the README's citation of it.
   * - F4
     - The plan gave the pass-through output 4.16 ns from the clock port
       with 2.2 ns of insertion in it, but the constraints count
       ``pass_out_*`` from the mean clock arrival at the registers, so the
       insertion cancels; acting on the wrong figure would spend the 0.5 ns
       port-skew limit on a larger lead.
     - minor
     - The budget corrected to about 4.26 ns (8.000 - 3.600 - 0.240 plus
       the stage-2 registers' 0.1 ns lead), and the lead kept at 0.1 ns.
     - The port budget and port skew items of release 2.0's sign-off
       (run 24: ``pass_out`` setup +1.608 ns, ``clk_pix`` port skew
       0.177 ns).
   * - F5
     - The macros' enable pins (``A_MEN``, ``A_WEN``, ``A_REN`` and their
       BIST twins) need up to +0.97 ns of setup at the slow corner, and
       ``pair_valid`` drives the enables of all seven line-store macros in
       two rows about 2.06 mm apart.
     - serious
     - Enable paths budgeted at the period less the lead less 0.97 ns,
       read by class at the first placement; ``pair_valid`` has a copy for
       each macro row (``pair_enable``).
     - The path classes of runs 23 and 24 (no macro enable within 1.3 ns
       of failing), the front's unit test of the copies, and release 2.0's
       sign-off slack (run 24).
