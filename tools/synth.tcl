# ARGUMENTS: output folder, constraints, threads, build (flat or units), sources
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set threads [lindex $argv 2]
set build [lindex $argv 3]
set sources [lrange $argv 4 end]
file mkdir $out/reports

set_thread_count $threads

# LIBRARIES
# Barred: pads, three-state and keeper cells, latches, delay cells (left to hold repair), the gate
# without a test enable, and scan flops, which scan insertion puts in place of plain flops.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set barred {
  sg13g2_IOPad*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use -quiet $barred

set macros {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# DESIGN
# ZEL_BLACKBOX names modules that a partial run leaves as black boxes.
set blackboxes {}
if {[info exists ::env(ZEL_BLACKBOX)]} {
  set blackboxes $::env(ZEL_BLACKBOX)
}
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top zel {*}$box_options $sources

# The units build keeps each unit a module, only to count its cells and area; the flat build
# gives the netlist.
set units {
  zel_front zel_lane zel_correct zel_contour zel_record_fifo zel_bist zel_pass_through
}
if {$build eq "units"} {
  foreach unit $units {
    if {$unit ni $blackboxes} {
      set_keep_hierarchy $unit
    }
  }
}

# Registers stay as written, so that the sign-off register check can pair every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The constraints hold the sign-off derates and uncertainty. A further 5% on paths between
# registers leaves room for the scan flops and the repair that layout adds.
set_layout_estimate -figures {derate 0.05}

# The units build keeps the record FIFO a module, which renames its synchronizers, so the
# crossing bound of the constraints (half a clk_pix period) is given again by the kept names.
if {$build eq "units"} {
  set synchronizers [get_pins u_fifo/*stage1*/D]
  set_max_delay 4.000 -ignore_clock_latency -to $synchronizers
  set_false_path -hold -to $synchronizers
}

# An instantiated clock gate whose enable is constant would be removed.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# SYNTHESIS
# The area goal spends the slack of paths that are not critical on area. Against the speed goal
# it saved 48,000 um2 (2.3% of the cells) with the clock met by 0.19 ns in the estimate, and
# the routed layout kept +0.63 ns of setup in the flow.
if {$build eq "units"} {
  synthesize -goal area
  report_results > $out/reports/units_results.txt
  report_cell_usage > $out/reports/units_cells.txt
  exit
}

synthesize -goal area -stages $out/stages

# RESULTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 40 -format end -as_given > $out/reports/endpoints.txt
report_checks -path_count 10 -as_given > $out/reports/paths.txt
report_worst_slack -as_given > $out/reports/worst_slack.txt
report_check_types > $out/reports/design_rules.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

write_netlist $out/zel_synth.v
