# ECO ON THE ROUTED DATABASE
# The repairs up to detailed routing saw wires estimated from the global routes. This stage reads
# the routed database, extracts it with the rules that sign-off uses, repairs what fails there,
# and routes the changed nets again.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage route
set_thread_count $::env(ZEL_THREADS)
set reports [stage_dir eco]
extract_parasitics -ext_model_file $extraction_rules
write_spef $reports/zel_routed.spef

set ::clock_tree_built 1
read_modes $reports/zel_routed.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
write_slack_summary $reports/timing_before_repair.txt

# Hold is repaired only where it fails on the extracted wires. With a margin of zero or more the
# repair also pads endpoints that meet hold narrowly: on a layout whose worst hold slack was
# +0.029 ns it added 948 buffers and took the wires off 912 nets.
repair_design_with_scan_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
global_route -start_incremental
adopt_corridor_cells
detailed_placement
global_route -end_incremental
check_placement
detailed_route -output_drc $reports/drc.rpt -verbose 1

save_stage eco

set summary [open $reports/eco_summary.txt w]
puts $summary "router violations: [count_markers $reports/drc.rpt]"
close $summary
