source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(ZEL_NETLIST)
link_design zel
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Every flop becomes a scan flop, so the scan master's extra area is counted now.
set cell_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
    set scan_area [expr {[dbu_to_um [$scan_master getWidth]] * [dbu_to_um [$scan_master getHeight]]}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
    incr flop_count
  }
}
set netlist_area [expr {$cell_area + $scan_extra}]
set area_source netlist
set sized_area $netlist_area
if {[info exists ::env(ZEL_CELL_AREA)] && $::env(ZEL_CELL_AREA) eq "plan"} {
  set area_source plan
  set sized_area $planned_cell_area
}
puts [format "cells %.0f um2, scan flops add %.0f um2 over %d flops, netlist total %.0f um2" \
  $cell_area $scan_extra $flop_count $netlist_area]
puts "outline sized from the $area_source figure, [format %.0f $sized_area] um2"

# MACRO PLAN
# Positions in core coordinates for a core of width and height; y on the row grid, x on the site grid.
proc macro_size {name} {
  set master [[ord::get_db] findMaster [dict get $::macro_masters_by_name $name]]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc plan_macros {width height} {
  lassign [macro_size LS0] ls_w ls_h
  lassign [macro_size LINK0] link_w link_h
  lassign [macro_size FIFO0] fifo_w fifo_h
  set rh $::row_height
  set sw $::site_width
  set plan {}

  # south row, pins up, above the corridor and a row-rounded halo
  set south_y [expr {($::corridor_rows + [snap_up $::macro_halo $rh] / $rh) * $rh}]
  set ls3_x [snap_down [expr {$width - $ls_w}] $sw]
  dict set plan LS0 [list 0.0 $south_y MX]
  dict set plan LS1 [list [snap_up [expr {$ls_w + $::macro_gap}] $sw] $south_y MX]
  dict set plan LS2 [list [snap_down [expr {$ls3_x - $ls_w - $::macro_gap}] $sw] $south_y MX]
  dict set plan LS3 [list $ls3_x $south_y MX]

  # north row, pins down, pin gap between LS5 and LS6
  set north_y [snap_down [expr {$height - $ls_h}] $rh]
  dict set plan LS4 [list 0.0 $north_y R0]
  dict set plan LS5 [list [snap_up [expr {$ls_w + $::macro_gap}] $sw] $north_y R0]
  dict set plan LS6 [list $ls3_x $north_y R0]

  # east column between the rows' channels, clear of them by the clearance
  set column_top [expr {$north_y - $::pin_channel - $::column_clearance}]
  set column_bottom [expr {$south_y + $ls_h + $::pin_channel + $::column_clearance}]
  set stacked [expr {$ls_h + 2 * $link_h + 2 * $fifo_h + $::pin_channel + 2 * $::shared_channel + $::macro_gap}]
  set spare [expr {$column_top - $column_bottom - $stacked}]
  if {$spare < 0} {
    error "east column is [format %.1f [expr {-$spare}]] um too tall for a core height of $height"
  }
  set column_x [snap_down [expr {$width - $link_w}] $sw]
  set fifo_x [snap_down [expr {$width - $fifo_w}] $sw]
  set fifo0_y [snap_up $column_bottom $rh]
  set fifo1_y [snap_up [expr {$fifo0_y + $fifo_h + $::shared_channel}] $rh]
  set grid_y [snap_down [expr {$column_top - $ls_h}] $rh]
  set link_floor [expr {$fifo1_y + $fifo_h + $::macro_gap}]
  set link_ceiling [expr {$grid_y - $::pin_channel}]
  set link0_y [snap_up [expr {($link_floor + $link_ceiling) / 2 - $link_h - $::shared_channel / 2}] $rh]
  set link1_y [snap_up [expr {$link0_y + $link_h + $::shared_channel}] $rh]
  if {$link0_y < $link_floor || $link1_y + $link_h > $link_ceiling} {
    error "east column does not fit between [format %.2f $column_bottom] and [format %.2f $column_top]"
  }
  dict set plan GRID [list $column_x $grid_y R0]
  dict set plan LINK1 [list $column_x $link1_y R0]
  dict set plan LINK0 [list $column_x $link0_y MX]
  dict set plan FIFO1 [list $fifo_x $fifo1_y R0]
  dict set plan FIFO0 [list $fifo_x $fifo0_y MX]
  return $plan
}

# Macro and halo area inside the core, and the corridor
proc blocked_area {width height plan} {
  set blocked [expr {$width * $::corridor_rows * $::row_height}]
  dict for {name place} $plan {
    lassign $place x y orient
    lassign [macro_size $name] w h
    set x0 [expr {max(0.0, $x - $::macro_halo)}]
    set y0 [expr {max(0.0, $y - $::macro_halo)}]
    set x1 [expr {min($width, $x + $w + $::macro_halo)}]
    set y1 [expr {min($height, $y + $h + $::macro_halo)}]
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $blocked
}

# OUTLINE
# The die is 1.5 times as tall as wide; the core width is bisected until the free area holds
# the cells at the target utilization.
proc core_height_for {width} {
  set die_height [expr {$::aspect_ratio * ($width + 2 * $::core_margin_x)}]
  return [expr {round(($die_height - 2 * $::core_margin_y) / $::row_height) * $::row_height}]
}

# From RTL freeze on the outline is fixed, and the netlist only shows its utilization.
if {[info exists frozen_core_width]} {
  set high $frozen_core_width
} else {
  set low 1000.0
  set high 4000.0
  while {$high - $low > $site_width} {
    set width [expr {($low + $high) / 2}]
    set height [core_height_for $width]
    if {[catch {plan_macros $width $height} plan]} {
      set low $width
      continue
    }
    set free [expr {$width * $height - [blocked_area $width $height $plan]}]
    if {$sized_area / $free > $target_utilization} {
      set low $width
    } else {
      set high $width
    }
  }
}
set core_width [snap_up $high $site_width]
set core_height [core_height_for $core_width]
set plan [plan_macros $core_width $core_height]
set free_area [expr {$core_width * $core_height - [blocked_area $core_width $core_height $plan]}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (height/width %.4f), free area %.0f um2, utilization %.4f" \
  $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] $free_area \
  [expr {$sized_area / $free_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
dict for {name place} $plan {
  lassign $place x y orient
  set inst [find_macro $name]
  $inst setOrient $orient
  $inst setLocation [um [expr {$core_margin_x + $x}] ] [um [expr {$core_margin_y + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-5s %-28s %s at %.2f %.2f" $name [plain_name $inst] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
}

# HALOS
# A hard blockage around each macro, clipped to the core; rows under it are cut.
set core [$block getCoreArea]
dict for {name place} $plan {
  set box [[find_macro $name] getBBox]
  set halo [um $macro_halo]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# A shared channel opens on its west side only. A soft blockage keeps the global placer's logic
# out of it, so its mouth is left to the macros' nets; repairs and legalization may still use it.
foreach {upper lower} {LINK1 LINK0 FIFO1 FIFO0} {
  set top [[find_macro $upper] getBBox]
  set bottom [[find_macro $lower] getBBox]
  set channel [odb::dbBlockage_create $block [$bottom xMin] [expr {[$bottom yMax] + [um $macro_halo]}] \
    [$bottom xMax] [expr {[$top yMin] - [um $macro_halo]}]]
  $channel setSoft
}

# PASS-THROUGH CORRIDOR
# An exclusive region: only the pass-through stages and the repeaters of their nets are placed in it.
set corridor_top [expr {[$core yMin] + [um [expr {$corridor_rows * $row_height}]]}]
set corridor [odb::dbRegion_create $block pass_corridor]
$corridor setRegionType EXCLUSIVE
odb::dbBox_create $corridor [$core xMin] [$core yMin] [$core xMax] $corridor_top
set corridor_group [odb::dbGroup_create $corridor pass_corridor]
set pass_count 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp -- $pass_stage1_pattern $name] || [regexp -- $pass_stage2_pattern $name]} {
    $corridor_group addInst $inst
    incr pass_count
  }
}
puts "corridor holds $pass_count pass-through registers"
if {$pass_count == 0} {
  error "no pass-through register matches $pass_stage1_pattern or $pass_stage2_pattern"
}

# PINS
# Release 2.0 keeps the pin places of releases 1.1 to 1.3, so that a chip floorplan built for
# them takes it unchanged. Each signal pin is placed as the table gives it; a port without a row,
# or a row without a port, stops the stage.
set pin_table [open [file join [file dirname [info script]] pin_places.csv]]
set placed_pins {}
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line ,] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin table: $name is not a port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  lappend placed_pins $name
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    error "pin table: no place for [$bterm getName]"
  }
}
puts "pins placed from the table: [llength $placed_pins]"

# RECORD
set record [open [stage_dir floorplan]/floorplan.json w]
puts $record [format {{"area_source": "%s", "cell_area": %.1f, "scan_extra": %.1f, "sized_area": %.1f, "flops": %d, "core": [%.3f, %.3f, %.3f, %.3f], "die": [0, 0, %.3f, %.3f], "free_area": %.1f, "utilization": %.4f, "corridor_top": %.3f}} \
  $area_source $cell_area $scan_extra $sized_area $flop_count \
  $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}] \
  $die_width $die_height $free_area [expr {$sized_area / $free_area}] [dbu_to_um $corridor_top]]
close $record

save_stage floorplan
