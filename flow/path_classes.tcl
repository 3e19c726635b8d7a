source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set stage $::env(ZEL_STAGE)
load_stage $stage
set_thread_count $::env(ZEL_THREADS)
set scene_option {}
if {$stage in {floorplan scan pdn place}} {
  read_sdc $::env(ZEL_SDC)
  set_wire_values
} elseif {$stage eq "final"} {
  set ::clock_tree_built 1
  read_modes [stage_dir final]/zel.spef
  set scene_option {-scenes func_slow}
} else {
  set ::clock_tree_built 1
  read_modes
  set scene_option {-scenes func_slow}
}
if {$stage ne "final"} {
  estimate_parasitics -placement
}

# ENDPOINTS
# Before the tree the clocks are ideal; the final stage is timed from its SPEF.
set out [open $::env(ZEL_PATHS) w]
puts $out "slack_ns,start,start_clock,end,end_clock,pins"
set paths [find_timing_paths {*}$scene_option -path_delay max -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $::env(ZEL_SLACK_MAX)]
foreach path $paths {
  set start [$path startpoint]
  set end [$path endpoint]
  set levels [llength [[$path path] pins]]
  set start_clock [$path startpoint_clock]
  set start_clock [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}]
  set end_clock [$path endpoint_clock]
  set end_clock [expr {$end_clock eq "NULL" ? "" : [get_name $end_clock]}]
  puts $out [format "%.3f,%s,%s,%s,%s,%d" [sta::time_sta_ui [$path slack]] [get_full_name $start] \
    $start_clock [get_full_name $end] $end_clock $levels]
}
close $out
puts "paths listed: [llength $paths]"
