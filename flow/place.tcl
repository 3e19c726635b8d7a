source [file join [file dirname [info script]] load.tcl]

load_stage pdn
set block [ord::get_db_block]
set_thread_count $::env(ZEL_THREADS)
read_sdc $::env(ZEL_SDC)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PASS-THROUGH STAGES
# After the first global placement, stage 1 is packed near the west pins and stage 2 near the
# east pins, each in the order of its pins, and held there. The placer alone would leave them
# anywhere along the bus, since the wire length is the same.
proc port_height {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    return [lindex [$bterm getFirstPinLocation] 2]
  }
  return 0
}

proc pack_stage {pattern port_pin west} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion pass_corridor] getBoundaries] 0]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend flops [list $inst [port_height [[$inst findITerm $port_pin] getNet]]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMax]} {
      lappend rows [list [$row_box yMin] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set width [[[lindex $flops 0 0] getMaster] getWidth]
  set step [expr {$width + [um $::pass_column_gap]}]
  set columns [expr {int(ceil(double([llength $flops]) / [llength $rows]))}]
  set index 0
  foreach entry [lsort -integer -index 1 $flops] {
    set inst [lindex $entry 0]
    lassign [lindex $rows [expr {$index / $columns}]] y orient
    set column [expr {$index % $columns}]
    if {$west} {
      set x [expr {[$box xMin] + [um $::pass_end_offset] + $column * $step}]
    } else {
      set x [expr {[$box xMax] - [um $::pass_end_offset] - ($columns - $column) * $step}]
    }
    set site [um $::site_width]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  return [llength $flops]
}

# Buffers and ties that the repairs put in the corridor join its group, so the legalizer keeps them there.
proc adopt_corridor_cells {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion pass_corridor] getBoundaries] 0]
  set group [$block findGroup pass_corridor]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < [$box yMax] && [regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "corridor takes $adopted buffers and ties"
}

# TIE NETS
# The netlist has one tie cell for each constant, and the reset pins of registers without a reset
# hang on the high one. Held whole through global placement, which would otherwise buffer them
# like any other net, they get ties of their own once the loads are placed.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
}
set_dont_touch [get_nets $tie_nets]

# FIRST GLOBAL PLACEMENT
# The stages stay movable here: the placer fails on a region whose cells are all fixed.
global_placement -timing_driven -density $place_density
source [file join [file dirname [info script]] macro_registers.tcl]
foreach name {FIFO0 FIFO1} {
  puts "$name: [place_read_registers $name A] BIST read registers at their pins"
}
puts "stage 1: [pack_stage $pass_stage1_pattern D 1] registers at the west end"
puts "stage 2: [pack_stage $pass_stage2_pattern Q 0] registers at the east end"
source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS
unset_dont_touch [get_nets $tie_nets]
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIES AND REPAIR
# The loads of each tie net, taken in bands across the core and along each band, are shared out
# in groups of the fanout limit, and each group gets a tie of its own at its middle.
proc spread_tie_net {tie} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {$y / [um $::tie_band]}] $x]
    }
  }
  set ordered {}
  set band_index 0
  foreach band [lsort -integer -unique [lmap load $loads {lindex $load 1}]] {
    set in_band [lsearch -all -inline -integer -index 1 $loads $band]
    set order [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $order -index 2 $in_band]
    incr band_index
  }
  set added 0
  for {set first 0} {$first < [llength $ordered]} {incr first $::tie_fanout} {
    set group [lrange $ordered $first [expr {$first + $::tie_fanout - 1}]]
    set xs [lmap load $group {lindex [[[lindex $load 0] getInst] getLocation] 0}]
    set ys [lmap load $group {lindex [[[lindex $load 0] getInst] getLocation] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$first == 0} {
      $tie setLocation $x $y
      continue
    }
    set name "[$tie getName]_[expr {$first / $::tie_fanout}]"
    set copy [odb::dbInst_create $block [$tie getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr added
  }
  return $added
}

set added 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
    incr added [spread_tie_net $inst]
  }
}
puts "ties added: $added"
set_opt_config -keep_tie_cells 1
estimate_parasitics -placement
repair_design
adopt_corridor_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup
adopt_corridor_cells
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# REPORTS
set reports [stage_dir place]
estimate_parasitics -placement
report_design_area > $reports/area.rpt
proc report_clock_slack {clock} {
  set paths [find_timing_paths -path_group $clock -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set wns inf
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set wns [expr {min($wns, $slack)}]
  }
  return [format "%s: worst slack %.3f ns, TNS %.3f ns, %d failing endpoints of %d" $clock $wns $tns $failing [llength $paths]]
}

set summary [open $reports/timing_summary.txt w]
foreach clock {clk_pix clk_fab} {
  puts [report_clock_slack $clock]
  puts $summary [report_clock_slack $clock]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/setup.rpt
report_tns -digits 3 >> $reports/setup.rpt
report_wns -digits 3 >> $reports/setup.rpt

# Link loop: register paths into the link window
set window [get_pins -quiet $link_window_pins]
set loop_report [open $reports/link_loop.rpt w]
if {[llength $window] == 0} {
  puts "link loop: no pin matches $link_window_pins"
  puts $loop_report "no pin matches $link_window_pins"
} else {
  set paths [find_timing_paths -to $window -path_delay max -sort_by_slack -group_path_count 1]
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "link loop: worst slack %.3f ns into %d window pins" $slack [llength $window]]
  puts $loop_report [format "worst slack %.3f ns into %d window pins" $slack [llength $window]]
}
close $loop_report
report_checks -path_delay max -to $window -group_path_count 3 -digits 3 >> $reports/link_loop.rpt

# SRAM read paths: from each macro port's clock to its read data register
set sram_report [open $reports/sram_read.rpt w]
foreach name [dict keys $macro_paths] {
  set inst [find_macro $name]
  foreach port {A_CLK B_CLK} {
    set clock_pin [get_pins -quiet "[plain_name $inst]/$port"]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set paths [find_timing_paths -from $clock_pin -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $sram_report "$name $port: no path"
      continue
    }
    set path [lindex $paths 0]
    puts $sram_report [format "%-5s %-5s slack %.3f ns to %s" $name $port [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
close $sram_report

# CONGESTION
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns -digits 3 > $reports/global_route_timing.rpt
report_tns -digits 3 >> $reports/global_route_timing.rpt
write_guides $reports/zel.guide
