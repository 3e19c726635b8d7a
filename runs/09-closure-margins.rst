Closure against the frozen outline: RC corners, record port clock, tree depth, grid
===================================================================================

Run 06 signed off with the least margins on ``clk_fab``: port skew 0.46 ns of 0.5 ns and the
worst setup slack +0.306 ns, on the enable of a clock gate in the record port. The flow's own
summary had given that clock +0.76 ns. This record takes each finding to its cause, and ends
with the whole sign-off run on the new layout, now held to the frozen outline's die area.

Flow against sign-off
---------------------

The flow did time the gate enable path (``rec_ready`` to
``u_fifo.u_read.g_held[2].u_gate.u_cell/GATE``): it was the worst ``clk_fab`` path of its
summary, at +0.762 ns. The statement in run 06 that the summary did not list it was wrong. The
difference was the wire capacitance. Sign-off extracts with the kit's nominal rules and times the
slow corner with the capacitance 12% higher and the fast corner 12% lower (its SPEF copies carry
``*C_UNIT 1.12 PF`` and ``0.88 PF``). On that path the two long enable nets then slowed by
0.13 and 0.14 ns, and the mean clock arrival, which the port budgets count from, rose from 1.68
to 1.75 ns:

.. code-block:: text

   flow   1  0.2487  1.5996  1.3139   9.9433 ^ _094999_/Y (sg13g2_nor2b_2)
   sign   1  275.72  1.7732  1.4474  10.2457 ^ _094999_/Y (sg13g2_nor2b_2)
   flow   1  0.1913  1.8690  1.4431  12.3439 ^ _095006_/Y (sg13g2_nor3_2)
   sign   1  212.19  2.0700  1.5860  12.8058 ^ _095006_/Y (sg13g2_nor3_2)

The flow now gives every scene the wire capacitance of its RC corner: the estimates at placement,
tree and global route are scaled per scene, and the routed stages read a copy of the SPEF at each
corner. The slow copy is read ahead of the SDC, so that the port budgets count from the mean
arrival on extracted wires. The slack summary gains lines for recovery and removal, for the
``set_max_delay`` bounds and for the clock gate enables, and ``flow/check_route.py`` in CI fails
on any of them when negative or missing (its tests show a negative gate enable failing).

On the first layout built this way (exp1), the flow read setup 37 ps and fast-corner hold 19 ps
worse than sign-off, and the gate enables 0.19 ns worse: it now errs on the safe side.

Record port clock
-----------------

The record port's 64 output registers (``u_fifo.u_read.rec_data``) sit behind one clock gate,
``u_fifo.u_read.u_data_gate``. In run 06 the gate was clocked at 0.78 ns, but its own tree, a
``sg13g2_buf_8`` driving 0.41 pF across the 660 um span of the port's pins and then a
``sg13g2_buf_2`` at 0.5 ns, brought the registers to 2.0 to 2.2 ns against a mean of 1.75 ns.
The tree now asks for those registers' clock early. A lead of 0.35 ns put them 0.04 to 0.19 ns
ahead of the mean (exp1), so the lead is 0.25 ns. On the new layout every ``clk_fab`` port
register is within 0.18 ns of the mean; the worst is now the reset synchronizer
``u_rst_fab.stage2``, 0.18 ns early.

Exp1 also failed sign-off's clock slew check: 8 pass-through registers had 0.337 ns of clock
slew at the typical corner (limit 0.15 ns). The builder had put every pass-through leaf buffer
above the south SRAM row, about 400 um from its registers, and one leaf net detoured round the
macros with 0.23 pF of wire. Each such leaf buffer is now moved to the middle of its registers
in the corridor after the tree, so the long wire is the buffer's input. The worst register clock
slew at the typical corner fell from 131 ps (run 06) to 68 ps. The pass-through lead falls from
0.2 to 0.1 ns, since 0.2 ns had put those registers 0.22 ns ahead of the mean in exp1.

Tree depth
----------

A walk from every sink back to its clock port on the layout of run 06 found 9 to 12 buffer
levels to the ``clk_pix`` flops, with a clock gate in front of 19,125 of the 21,924, and 7 to 8
levels to the SRAMs. The SRAM branches are the short ones. The depth comes from the gated
branches (the gate and 2 to 5 levels of its own tree, the kit's gate being a weak driver) on top
of a tree that spans 2.9 mm, and the builder pads the ungated flops to the same arrival.

One run tested the leads (exp2): the same flow with no SRAM lead and no pass-through lead.

.. list-table::
   :header-rows: 1

   * - figure (flow, slow corner)
     - leads 0.6 and 0.2 ns (exp1)
     - no leads (exp2)
   * - levels to the ``clk_pix`` flops
     - 10 to 14
     - 11 to 14
   * - mean ``clk_pix`` latency
     - 2.07 ns
     - 2.11 ns
   * - line-store read slack, LS0 to LS6
     - +1.04 to +1.27 ns
     - +0.59 to +0.69 ns
   * - FIFO1 BIST read slack
     - +0.66 ns
     - +0.11 ns
   * - setup WNS clk_pix
     - +0.656 ns
     - +0.110 ns
   * - hold WNS, fast corner
     - +0.033 ns
     - +0.031 ns

Without the leads the tree was no shallower and the SRAM reads lost about 0.55 ns, so the SRAM
lead stays at 0.6 ns. The latency that OCV prices is what launch and capture do not share; the
5% derates on about 1 ns of unshared tree cost about 0.1 ns, which the setup slack carries.

Power grid
----------

With core Metal5 straps added to the grid, the grid tool stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 423.1400) - (1924.8000, 461.3800) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, parallel to the Metal1 rails, so a core strap crosses no rail. The tool
connects a grid's layers in order, reads each band of rails between two Metal5 straps as an
unconnected channel (39 warnings), and cannot repair them. A strap could join only a rail of its
own net that it covers, by vias along its whole length, which would close Metal2 to Metal4 under
it. The built grid therefore stays (rails to TopMetal1 directly), and the floorplan notes give
its derivation from run 06's IR data: 0.19 mA in the worst via stack against 3.2 mA for its
Via1 to Via4 cuts, 0.14 mA on the worst rail against 0.44 mA, and the stacks' pads on 0.43% of
Metal2 and 0.31% of Metal3.

Whole sign-off run
------------------

On the layout of commit 4d9d429 (``signoff run signoff/zel.toml --record``, 36 minutes at eight
cores), the run gave SIGNOFF PASS with 30 checks, the die-area goal among them. Its figures
replace run 06's in ``runs/signoff.csv``.

.. code-block:: text

   pass die_area_um2: 5.6028e+06 (at most 5.6028e+06)
   pass setup/func/slow_1p08V_125C: 0.85399 ns (at least 0), u_fifo.u_fifo0.u_macro/A_DOUT[29] to u_fifo.u_fifo0.bist_rdata[29]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.044437 ns (at least 0), u_contour.u_writer.fifo_wdata[5]$_DFF_P_/Q to u_fifo.u_fifo0.u_macro/A_DIN[5]
   pass port_skew/func/slow_1p08V_125C/clk_pix: 0.16667 ns (at most 0.5), u_pass.stage1[139]$_DFF_P_/CLK at 2.101, mean 1.934
   pass port_skew/func/slow_1p08V_125C/clk_fab: 0.18081 ns (at most 0.5), u_rst_fab.stage2$_DFF_PN0_/CLK at 1.656, mean 1.836
   pass slew/func/typ_1p20V_25C: 68.355 ps (at most 150), u_tag_lane.stages[21][20]$_DFF_PP0_/CLK
   pass drop/VDD: 0.11442 % (at most 3), 1.37 mV
   pass drop/VSS: 0.089417 % (at most 3), 1.07 mV
   pass total: 84.48 mW on the run test=workload, mode func, corner typ_1p20V_25C

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 09
   * - worst setup, sign-off
     - +0.306 ns (``clk_fab`` gate enable)
     - +0.854 ns (FIFO0 BIST read, ``clk_pix``)
   * - worst ``clk_fab`` setup, flow
     - +0.762 ns (nominal wires)
     - +1.913 ns (RC corners)
   * - worst gate enable, flow
     - +0.762 ns
     - +2.518 ns
   * - hold, fast corner, sign-off
     - +0.043 ns
     - +0.044 ns
   * - port skew ``clk_pix`` / ``clk_fab``
     - 0.109 / 0.460 ns
     - 0.167 / 0.181 ns
   * - mean clock latency, slow, ``clk_pix`` / ``clk_fab``
     - 1.963 / 1.754 ns
     - 1.934 / 1.836 ns
   * - clock skew as the command reports it
     - 0.64 ns
     - 0.42 ns
   * - worst register clock slew, typical
     - 131 ps
     - 68 ps
   * - placed cells, cell area, utilization
     - 138,180, 2.539 mm2, 73.4%
     - 139,986, 2.567 mm2, 74.0%
   * - signal wire
     - 8.58 m
     - 8.67 m
   * - static drop VDD / VSS
     - 0.213% / 0.120%
     - 0.114% / 0.089%
   * - power, ``workload``, typical
     - 82.9 mW
     - 84.5 mW

The link loop and the clock figures of the project's own scripts on this layout:

.. code-block:: text

   PASS loop          func_slow setup    294     11    1.967    10.345     25  u_contour.u_window.entry[39]$_DFFE_PP_/Q -> u_contour.u_window.entry[125]$_DFFE_PP_/D
   PASS loop          func_fast setup    294     11    5.991     9.411     25  u_contour.u_window.entry[39]$_DFFE_PP_/Q -> u_contour.u_window.entry[125]$_DFFE_PP_/D
   PASS loop          func_fast hold     294     11    0.262     0.744      2  u_contour.u_window.entry[42]$_DFFE_PP_/Q -> u_contour.u_window.entry[42]$_DFFE_PP_/D
   PASS func  4 exceptions, 0 objects on the loop
   clk_pix  flops  mid     21924    1.847    1.936    2.097     (slow: least, mean, greatest)
   clk_pix  sram   mid        24    1.319    1.391    1.509
   clk_fab  flops  mid       378    1.655    1.840    2.085
   clk_fab  sram   mid         4    1.086    1.086    1.086

What got worse, and what was not checked
----------------------------------------

- Power rose from 82.9 to 84.5 mW, in the clock network (15.2 to 16.0 mW) and the logic (7.1 to
  7.8 mW), with 1,806 more placed cells. The cause was not traced further.
- The ``clk_pix`` port skew rose from 0.11 to 0.17 ns: with the leaf buffers at their registers
  the pass-through registers come 0.17 ns after the mean with a lead of 0.1 ns.
- The fast-corner hold is still the FIFO write data into the macro (+0.044 ns), which the SRAM
  clock lead makes the tightest hold path. The integration notes give the margin that it leaves.
- Exp1 and exp2 were judged from the flow's reports and, for exp1, sign-off's slack and clock
  checks only.
