source [file join [file dirname [info script]] load.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP FLOPS
# Each flop is rebuilt as the scan flop of its reset kind; SCD and SCE stay open until the
# chains are stitched by location after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Any flop left without a scan twin stops the flow
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] == 0} {
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_sdf* $name] || [string match sg13g2_slgcp* $name]} {
    continue
  }
  error "[plain_name $inst] ($name) has no scan replacement"
}

# UTILIZATION
# Free area is the rows left after the macro halos are cut, less the corridor rows.
set corridor_top [[lindex [[$block findRegion pass_corridor] getBoundaries] 0] yMax]
set row_area 0.0
set corridor_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[dbu_to_um [expr {[$box xMax] - [$box xMin]}]] * [dbu_to_um [expr {[$box yMax] - [$box yMin]}]]}]
  if {[$box yMax] <= $corridor_top} {
    set corridor_area [expr {$corridor_area + $area}]
  } else {
    set row_area [expr {$row_area + $area}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
}
puts [format "scan netlist: cells %.0f um2, free rows %.0f um2 (corridor rows %.0f um2 apart), utilization %.4f" \
  $cell_area $row_area $corridor_area [expr {$cell_area / $row_area}]]
set record [open [stage_dir scan]/scan.json w]
puts $record [format {{"swapped": %d, "cell_area": %.1f, "free_rows": %.1f, "utilization": %.4f}} \
  $swapped $cell_area $row_area [expr {$cell_area / $row_area}]]
close $record

save_stage scan
