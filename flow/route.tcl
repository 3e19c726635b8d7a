source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage cts
set_thread_count $::env(ZEL_THREADS)
set ::clock_tree_built 1
read_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTING
# No overflow is accepted: the route stops here with an error if some is left.
set reports [stage_dir groute]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack_summary $reports/timing_before_repair.txt

# REPAIR ON GLOBAL ROUTES
repair_design_with_scan_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
adopt_corridor_cells
detailed_placement
global_route -end_incremental
check_placement

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
adopt_corridor_cells
detailed_placement
global_route -end_incremental
check_placement
check_antennas -report_file $reports/antenna.rpt

save_stage groute
write_guides $reports/zel.guide

estimate_parasitics -global_routing
write_slack_summary $reports/timing_summary.txt
write_sram_report $reports/sram_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# Detailed routing starts only with setup nearly met at global route.
set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]]
if {$worst < $route_setup_floor} {
  error [format "worst setup slack %.3f ns at global route is below %.3f ns; detailed routing not started" \
    $worst $route_setup_floor]
}

# DETAILED ROUTING
set reports [stage_dir route]
detailed_route -output_drc $reports/drc.rpt -verbose 1

save_stage route

set summary [open $reports/route_summary.txt w]
puts $summary "router violations: [count_markers $reports/drc.rpt]"
close $summary
