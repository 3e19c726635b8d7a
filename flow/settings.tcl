# KIT
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The stock flow's copy of the technology LEF, which sign-off reads the layout with. The kit's own
# copy has a generated TopVia1 array rule that the sign-off technology does not know.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_lib $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005

set macro_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs {}
set macro_slow_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_root/sg13g2_sram/lef/$master.lef
  lappend macro_slow_libs $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wire values of the kit's extraction fit, per layer and for estimates
set layer_rc {
  Metal1 8.54576e-03 1e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
set signal_wire_rc {2.07259e-03 1.73072e-04}
set clock_wire_rc {2.48603e-03 1.44812e-04}

# FLOORPLAN
# Cell area of the plan, used until a full netlist exists (um2, scan flops included).
set planned_cell_area 2.1e6
set target_utilization 0.63
set aspect_ratio 1.5             ;# height over width
set frozen_core_width 1871.52   ;# the outline at the RTL freeze of release 1.1: die 1,886.88 x 2,831.22 um
set core_margin_x 7.68           ;# die edge to core, 16 sites
set core_margin_y 7.56           ;# die edge to core, 2 rows
set macro_halo 10.0
set pin_channel 60.0             ;# in front of a macro's pin edge
set shared_channel 120.0         ;# between a facing pair, which brings both macros' pins
set column_clearance 60.0        ;# east column to the rows' pin channels
set macro_gap 20.0               ;# side by side, two halos
set corridor_rows 17             ;# pass-through corridor, 64.26 um
set south_gap_width 120.0        ;# opening in the south row for the corridor's clock and scan nets

# Macros by instance path (the separator may be '.' or '/')
set south_row {LS0 LS1 LS2 LS3}
set north_row {LS4 LS5 LS6}
set macro_paths {
  LS0  {u_ls0[./]u_macro$}
  LS1  {u_ls1[./]u_macro$}
  LS2  {u_ls2[./]u_macro$}
  LS3  {u_ls3[./]u_macro$}
  LS4  {u_ls4[./]u_macro$}
  LS5  {u_ls5[./]u_macro$}
  LS6  {u_ls6[./]u_macro$}
  GRID {u_grid_sram[./]u_macro$}
  LINK0 {u_link0[./]u_macro$}
  LINK1 {u_link1[./]u_macro$}
  FIFO0 {u_fifo0[./]u_macro$}
  FIFO1 {u_fifo1[./]u_macro$}
}
set macro_masters_by_name {
  LS0 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS1 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS2 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS3 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS4 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS5 RM_IHPSG13_1P_1024x32_c2_bm_bist
  LS6 RM_IHPSG13_1P_1024x32_c2_bm_bist
  GRID RM_IHPSG13_1P_1024x32_c2_bm_bist
  LINK0 RM_IHPSG13_1P_256x32_c2_bm_bist
  LINK1 RM_IHPSG13_1P_256x32_c2_bm_bist
  FIFO0 RM_IHPSG13_2P_512x32_c2_bm_bist
  FIFO1 RM_IHPSG13_2P_512x32_c2_bm_bist
}

# Pass-through stages, placed at the ends of the corridor
set pass_stage1_pattern {^u_pass[./]stage1}
set pass_stage2_pattern {^u_pass[./]stage2}

# PINS
set pin_groups {
  west_middle  {pix_*}
  west_south   {pass_in_*}
  east_south   {pass_out_*}
  east_fifo    {rec_*}
  north_gap    {clk_* rst_* scan_* test_mode bist_*}
}

# Track pitches on the cells' grid (x 0.48, y 0.42) on Metal1 to Metal5
set track_x_pitch 0.48
set track_y_pitch 0.42

# POWER GRID
set rail_width 0.44
set metal5_strap_width 2.6        ;# over the macros only
set metal5_strap_pitch 25.2
set topmetal1_strap_width 3.2
set topmetal1_strap_pitch 75.6
set supply_feed_pitch 150.0      ;# TopMetal2 landing points of the chip's grid

# SCAN
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 16
set scan_max_length 2000
set scan_pix_chains 15           ;# chains 0 to 14 on clk_pix, chain 15 on clk_fab
# First stages of the synchronizers (zel_sync, zel_reset_sync); the pass-through's stage1 is no synchronizer
set synchronizer_first_stage {[./]stage1(\[\d+\])?\$}
set synchronizer_exclude {^u_pass[./]}
set scan_band_height 37.8        ;# serpentine band inside a chain's stripe

# SPARE GROUPS
set spare_groups 150             ;# least count; the grid pitch shrinks until it holds them
set spare_halo 12.0              ;# macro edge to the nearest group
set spare_gates {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_high_gates {sg13g2_mux2_1}   ;# inputs on the tie-high, the other gates' on the tie-low

# PLACEMENT
set place_density 0.72
set tie_band 20.0                ;# height of a band of tie loads
set tie_fanout 8                 ;# loads of one tie, the kit's fanout limit
set pass_column_gap 4.8          ;# between columns of pass-through registers, for pin access
set pass_end_offset 40.0         ;# from the core edge to the nearest stage column
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set link_window_pins {u_contour.u_window.*/D}   ;# link loop endpoints, an STA pattern

# Cells that repairs leave alone
set dont_use_cells {
  sg13g2_IOPad* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_lgcp_1 sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# CORNERS
# Hold is timed at the fast corner as well; setup binds at the slow one. Each corner has its RC
# corner: wire capacitance 12% above the extraction rules' nominal at the slow corner and 12%
# below at the fast one, which is how sign-off times them. Timed at nominal, the flow had read the
# worst gate enable path 0.46 ns better than sign-off.
set fast_lib $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_fast_libs {}
foreach master $macro_masters {
  lappend macro_fast_libs $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_corner_scale {slow 1.12 fast 0.88}

# CLOCK TREE
set cts_cluster_size 8           ;# the kit's fanout limit binds the leaves too
set cts_max_skew 0.3             ;# the tree builder keeps about 0.26 ns back for legalizing and routing
set clock_layers Metal3-Metal5   ;# the tree's nets, priced and routed there
set macro_clock_lead 0.6         ;# SRAM clock pins ahead of the registers
set pass_clock_lead 0.1          ;# pass-through registers, the farthest sinks
set record_clock_lead 0.25       ;# record port output registers behind their clock gate
set record_output_ports {rec_[vd]*}   ;# rec_valid, rec_data
set macro_clock_buffer sg13g2_buf_8

# TIMING REPAIR
set port_buffer sg13g2_buf_4
set limit_margin 10              ;# percent of the slew and load limits; sign-off's RC is higher than the flow's
set setup_margin 0.05
set hold_margin 0.05             ;# above the 0.05 ns hold uncertainty of the SDC

# ROUTING
set signal_layers Metal2-Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 10            ;# percent below the allowed ratios
set route_setup_floor -0.3       ;# worst setup slack at global route below which detailed routing is not started

# ECO
set eco_hold_margin -0.001      ;# repair failing hold endpoints only, without padding the rest

# FINISH
# Fillers only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
