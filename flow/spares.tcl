set block [ord::get_db_block]
set db [ord::get_db]

# GROUP SHAPE
# A group is seeded as one row of cells, ties first.
set spare_masters [concat [list $spare_tie_low $spare_tie_high] $spare_gates [list $spare_flop]]
set spare_width 0
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  incr spare_width [$master getWidth]
}
set row_step [um $row_height]
set site_step [um $site_width]

# KEEPOUTS
set core [$block getCoreArea]
set corridor [lindex [[$block findRegion pass_corridor] getBoundaries] 0]
set spare_keepouts [list [list [$corridor xMin] [$corridor yMin] [$corridor xMax] [$corridor yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $spare_halo]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# GRID
# The points sit at the middle of each grid cell; a group starts there on the row and site grid,
# and it must lie wholly in one row and clear of every keepout. Legalization moves a group's
# cells by a row or so, and a group seeded on the row above a halo had cells pushed into it, so
# the group's box is kept two rows clear of the keepouts all round.
set spare_clearance [expr {2 * $row_step}]
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}

proc spare_row {x y width} {
  foreach entry [lsearch -all -inline -integer -index 0 $::spare_rows $y] {
    lassign $entry row_y x0 x1 row
    if {$x0 <= $x && $x1 >= $x + $width} {
      return $row
    }
  }
  return NULL
}

proc spare_points {pitch} {
  set core $::core
  set points {}
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
  set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $pitch)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $pitch)}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_step * $::site_step}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_step * $::row_step}]
      set margin $::spare_clearance
      set x0 [expr {$x - $margin}]
      set y0 [expr {$y - $margin}]
      set x1 [expr {$x + $::spare_width + $margin}]
      set y1 [expr {$y + $::row_step + $margin}]
      set free 1
      foreach box $::spare_keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
          set free 0
          break
        }
      }
      if {$free && [spare_row $x $y $::spare_width] ne "NULL"} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set spare_pitch [um 400]
while {[llength [set spare_grid [spare_points $spare_pitch]]] < $spare_groups} {
  incr spare_pitch [expr {-[um 1]}]
}
puts [format "spares: %d groups at a pitch of %.0f um" [llength $spare_grid] [dbu_to_um $spare_pitch]]

# CELLS
# Names follow release 1.2 (spare_NNN_KIND), so that ECO scripts find the groups as before. The
# flops' clocks go on the clk_pix port net before the trees are built, so that each flop ends on
# a free-running leaf. Behind a clock gate, a spare flop that a fix takes into use needs its clock
# pin moved first.
set clock_net [[$block findBTerm clk_pix] getNet]
if {$clock_net eq "NULL"} {
  error "clk_pix has no net"
}
set spare_cells {}
set spare_flops {}
set index 0
foreach point $spare_grid {
  lassign $point x y
  set prefix [format "spare_%03d" $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set orient [[spare_row $x $y $spare_width] getOrient]
  foreach name $spare_masters {
    set master [$db findMaster $name]
    if {$name eq $spare_tie_low} {
      set kind tielo
    } elseif {$name eq $spare_tie_high} {
      set kind tiehi
    } elseif {$name eq $spare_flop} {
      set kind flop
    } else {
      set kind [regsub {_\d+$} [regsub {^sg13g2_} $name {}] {}]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    switch -- $kind {
      tielo { [$inst findITerm L_LO] connect $low }
      tiehi { [$inst findITerm L_HI] connect $high }
      flop {
        [$inst findITerm D] connect $high
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $clock_net
        lappend spare_flops $inst
      }
      default {
        set tie [expr {$name in $spare_high_gates ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
    incr x [$master getWidth]
  }
  foreach tie [list $low $high] {
    set loads [expr {[llength [$tie getITerms]] - 1}]
    if {$loads > $tie_fanout} {
      error "[$tie getName]: $loads loads, more than $tie_fanout"
    }
  }
  incr index
}

# The gates and ties are held against repairs. The flops are left free, because the scan stitch,
# the scan order and the buffer on a scan_out port must reconnect their pins: a held spare flop
# at the end of a chain stopped the clock tree stage at its port buffers. No repair can resize a
# flop, since every sg13g2_sdf* cell is on the dont_use list.
foreach inst $spare_cells {
  if {$inst ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}

set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}
puts [format "spares: %d cells, %d flops on clk_pix, %.1f um2" [llength $spare_cells] [llength $spare_flops] $spare_area]
