# RELEASE 1.3 METAL-ONLY ECO
# Release 1.2's final database, fillers included, takes the removed count on its spare cells.
# No cell is added, removed, resized or moved: the script only connects pins, and fails if a
# cell of the start differs at the end.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $::env(ZEL_BASE)/final/zel.odb
set_thread_count $::env(ZEL_THREADS)
set reports [stage_dir eco]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set long_net 120.0                ;# um of half perimeter above which a new net keeps to Metal4 and Metal5
set upper_layers Metal4-Metal5

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "start: [dict size $start_cells] cells"

proc odb_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "$name: no such cell"
  }
  return $inst
}

# A name from the netlist takes escapes; one read back from the database has them already.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
  }
  if {$net eq "NULL"} {
    error "$name: no such net"
  }
  return $net
}

# PATCH PROCEDURES
set touched_nets {}
set new_nets {}
set used_cells {}
set moved_clocks {}
set used_flops {}

proc metal_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  lappend ::touched_nets $net
}

proc metal_connect {cell pin net_name} {
  set inst [find_cell $cell]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "$cell: no pin $pin"
  }
  set net [find_net $net_name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
  }
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  lappend ::touched_nets $net
  lappend ::used_cells $inst
}

# The tie net of the cell's own spare group
proc metal_tie {cell value} {
  regexp {^(spare_\d+)_} $cell -> group
  return [expr {$value ? "${group}_high" : "${group}_low"}]
}

proc metal_scan_net {cell} {
  return [[[[find_cell $cell] findITerm SCD] getNet] getName]
}

proc metal_q_net {cell} {
  return [[[[find_cell $cell] findITerm Q] getNet] getName]
}

# A used flop keeps its scan input, scan enable and place in its chain; its clock pin moves to
# a leaf of the free-running clk_pix tree.
proc metal_flop {cell register leaf} {
  set inst [find_cell $cell]
  set term [$inst findITerm CLK]
  set old [$term getNet]
  if {[$old getName] ne $leaf} {
    lappend ::moved_clocks [list $cell $register [$old getName] $leaf]
    metal_connect $cell CLK $leaf
  }
  lappend ::used_cells $inst
  lappend ::used_flops [list $cell $register]
}

# EDITS
global_route -start_incremental
source $::env(ZEL_PATCH)

# A used flop keeps its spare cell's name, since the cell stays as release 1.2 placed it; its
# output net takes the register's name from the patched synthesis, so that the routed netlist
# names each new register as the RTL does.
set register_names [open $reports/register_names.txt w]
foreach entry $used_flops {
  lassign $entry cell register
  regsub {\$_[A-Z0-9_]+$} $register {} q_name
  set q_name [odb_name $q_name]
  if {[$block findNet $q_name] ne "NULL"} {
    error "$cell: a net $q_name exists already"
  }
  set q_net [[[find_cell $cell] findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "$cell: no net on Q"
  }
  puts $register_names "$cell $register [$q_net getName] $q_name"
  $q_net rename $q_name
}
close $register_names
set touched_nets [lsort -unique $touched_nets]
set used_cells [lsort -unique $used_cells]
puts "patch: [llength $used_cells] spare cells, [llength $used_flops] of them flops, [llength $new_nets] new nets, [llength $moved_clocks] clock pins moved, [llength $touched_nets] nets touched"

# Long new nets keep to the upper layers, with stubs down to the pins, so that no gate sees a
# long run of lower metal: a diode would be an added cell.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [dbu_to_um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set upper_nets {}
foreach net $touched_nets {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[net_span $net] > $long_net} {
    lappend upper_nets [$net getName]
  }
}
if {[llength $upper_nets] > 0} {
  set_net_routing -layers $upper_layers [get_nets $upper_nets]
}
puts "nets on $upper_layers: [llength $upper_nets]"

foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# TIMING BEFORE DETAILED ROUTING
estimate_parasitics -global_routing
write_slack_summary $reports/timing_global_route.txt
report_checks -scenes func_slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  -through [get_nets [lmap net $new_nets {$net getName}]] > $reports/setup_new_nets.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  -through [get_nets [lmap net $new_nets {$net getName}]] > $reports/hold_new_nets.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/hold_fast.rpt
report_checks -scenes func_slow -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/hold_slow.rpt

if {[info exists ::env(ZEL_STOP_AFTER)] && $::env(ZEL_STOP_AFTER) eq "global_route"} {
  write_db $reports/zel_global_route.odb
  exit
}

detailed_route -output_drc $reports/drc.rpt -bridge_antennas -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after routing: $antennas"

# START CELLS UNCHANGED
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts "added: [$inst getName]"
    incr changed
  }
}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "removed: $name"
    incr changed
    continue
  }
  lassign [dict get $start_cells $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "moved or resized: $name"
    incr changed
  }
}
if {$changed > 0} {
  write_db $reports/zel_failed.odb
  error "$changed cells added, removed, moved or resized"
}

save_stage eco

# SUMMARY
set clocks [open $reports/clock_pins.txt w]
foreach entry $moved_clocks {
  puts $clocks [join $entry { }]
}
close $clocks
set summary [open $reports/eco_summary.txt w]
puts $summary "router violations: [count_markers $reports/drc.rpt]"
puts $summary "antenna violations: $antennas"
puts $summary "spare cells used: [llength $used_cells]"
puts $summary "clock pins moved: [llength $moved_clocks]"
puts $summary "nets touched: [llength $touched_nets], on $upper_layers: [llength $upper_nets]"
puts $summary "cells added, removed, moved or resized: 0"
close $summary
