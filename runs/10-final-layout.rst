Final layout: port drivers on inputs only, and its whole sign-off run
=====================================================================

The hand-off views' check found that both modes' constraints set a driving cell on the
``bist_rdata`` outputs: the ``bist_*`` pattern of the data inputs matched them. The timer ignored
it with a warning (STA-9740), and the stand-alone constraints would have carried it to the chip.
The list is now filtered to input ports (commit 7c2095d). The synthesized netlist is unchanged,
byte for byte, but the placement and the tree built from the same netlist are not: the layout of
run 09 could not be kept, and this run signs off the new one.

Layouts tried on the way
------------------------

Both runs below use the flow of run 09 with the corrected constraints.

.. list-table::
   :header-rows: 1

   * - figure (flow, slow corner)
     - run 09's layout
     - pass-through lead 0.2 ns
     - pass-through lead 0.1 ns (kept)
   * - mean ``clk_pix`` latency at the flops
     - 1.936 ns
     - 2.253 ns
     - 2.222 ns
   * - levels to the ``clk_pix`` flops
     - not counted
     - not counted
     - 12 to 15
   * - pass-through registers against the mean
     - up to 0.16 ns after
     - up to 0.39 ns after
     - up to 0.24 ns after
   * - setup WNS clk_pix
     - +0.829 ns
     - +0.644 ns
     - +0.732 ns
   * - hold WNS, fast corner, clk_pix / clk_fab
     - +0.024 / +0.051 ns
     - +0.057 / +0.018 ns
     - +0.033 / +0.037 ns

A lead of 0.2 ns for the pass-through registers, tried once their leaf buffers stand at the
registers, put them later, not earlier, and the whole tree 0.3 ns deeper than on run 09's
layout. The builder's answer to these leads is not monotonic, so the lead stays at 0.1 ns. The
tree of the kept layout is 0.29 ns deeper than run 09's at the same settings, which is the
builder's response to a different placement; its cost is in the figures below, and it was not
traced further.

Whole sign-off run
------------------

On the layout of commit 7c2095d (``signoff run signoff/zel.toml --record``, 25 minutes at eleven
cores), the run gave SIGNOFF PASS with 30 checks, the die-area goal among them. Its figures
replace run 09's in ``runs/signoff.csv``.

.. code-block:: text

   pass die_area_um2: 5.6028e+06 (at most 5.6028e+06)
   pass setup/func/slow_1p08V_125C: 0.78109 ns (at least 0), u_fifo.u_fifo0.u_macro/A_DOUT[28] to u_fifo.u_fifo0.bist_rdata[28]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.06629 ns (at least 0), u_contour.stage_link_word[2]$_DFF_P_/Q to u_contour.u_link1.u_macro/A_DIN[2]
   pass port_skew/func/slow_1p08V_125C/clk_pix: 0.23985 ns (at most 0.5), u_pass.stage1[23]$_DFF_P_/CLK at 2.466, mean 2.226
   pass port_skew/func/slow_1p08V_125C/clk_fab: 0.18393 ns (at most 0.5), u_fifo.u_read.held_count[0]$_DFF_PP0_/CLK at 1.783, mean 1.967
   pass slew/func/typ_1p20V_25C: 68.97 ps (at most 150), u_front.u_input.pending_x0[8]$_DFFE_PP0P_/CLK
   pass drop/VDD: 0.114 % (at most 3), 1.37 mV
   pass drop/VSS: 0.095333 % (at most 3), 1.14 mV
   pass total: 86.15 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass top/zel: compared 283970 instances, 142752 nets and 504 ports

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.781 (FIFO0's BIST read)
     - +0.162
   * - func, typical
     - +2.756
     - +0.101
   * - func, fast
     - +3.461
     - +0.066
   * - shift, slow
     - +3.070
     - +0.162
   * - shift, typical
     - +3.713
     - +0.101
   * - shift, fast
     - +4.036
     - +0.066

The project's own checks on this layout:

.. code-block:: text

   PASS loop          func_slow setup    294     11    2.225    10.593     25  u_contour.u_window.entry[39]$_DFFE_PP_/Q -> u_contour.u_window.entry[158]$_DFFE_PP_/D
   PASS loop          func_fast setup    294     11    6.105     9.496     25  u_contour.u_window.entry[39]$_DFFE_PP_/Q -> u_contour.u_window.entry[152]$_DFFE_PP_/D
   PASS func  4 exceptions, 0 objects on the loop; PASS shift 4 exceptions, 0 objects on the loop
   clk_pix  flops  mid     21924    2.079    2.222    2.463     (slow: least, mean, greatest)
   clk_pix  flops  mid     21924    0.885    0.950    1.114     (fast)
   clk_fab  flops  mid       378    1.782    1.966    2.185     (slow)
   clk_fab  flops  mid       378    0.804    0.942    1.097     (fast)
   PASS views: 0 failures (227 PASS lines)

Against run 09: setup +0.854 to +0.781 ns, fast-corner hold +0.044 to +0.066 ns (now LINK1's
write data), port skew 0.167 / 0.181 to 0.240 / 0.184 ns, mean ``clk_pix`` latency 1.934 to
2.226 ns, placed cells 139,986 to 142,061, cell area 2.567 to 2.588 mm2 (74.3%), wire 8.67 to
8.74 m, power 84.5 to 86.2 mW (the clock network 16.0 to 17.5 mW).

Not checked: the deeper tree's cause, beyond the placement that it follows.
