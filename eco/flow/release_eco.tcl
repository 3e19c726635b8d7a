# RELEASE 1.2 ECO
# Release 1.1's routed database before fill takes the step_min change and the spare cells. No
# placed cell moves or is removed: every cell of the start is locked around each legalization,
# and the script fails if one has moved, changed size or gone.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

read_db $::env(ZEL_BASE)/eco/zel.odb
set_thread_count $::env(ZEL_THREADS)
set reports [stage_dir eco]
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set fanout_limit 8                ;# the kit's fanout limit
set leaf_penalty 40.0             ;# um of wire that a new leaf buffer is worth
set clock_reach 40.0              ;# farthest flop from a clock leaf's driver; beyond, the slew limit binds
set leaf_buffers {}
set branch_buffer sg13g2_buf_2    ;# a new branch of a data or scan enable tree
set spare_halo 12.0               ;# from a macro's edge to the nearest spare group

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

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "[$net getName]: no driver"
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# The nets of a buffer tree below its root, through buffers and inverters, and with gated set,
# through clock gates too. Each entry gives the net, whether it carries the root's polarity,
# whether it is a clock leaf (it drives flop clock pins alone; the nets ahead of clock gates are
# earlier), and the masters of the buffers on a path from the net down to such a leaf, one or
# two levels deep.
proc tree_nets {root {gated 0}} {
  set key "[$root getName] $gated"
  if {[info exists ::tree_cache($key)]} {
    return $::tree_cache($key)
  }
  set found {}
  set queue [list [list $root 1]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net even
    set queue [lrange $queue 1 end]
    set below {}
    set flop_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$out ne "NULL"} {
          lappend below [list $out [$inst getMaster] $kind]
          lappend queue [list $out [expr {$kind eq "buf" ? $even : !$even}]]
        }
      } elseif {$gated && [regexp {gcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL"} {
          lappend below [list $out [$inst getMaster] gate]
          lappend queue [list $out $even]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        incr flop_loads
      } else {
        incr other_loads
      }
    }
    set leaf [expr {[llength $below] == 0 && $other_loads == 0 && $flop_loads > 0}]
    dict set found [$net getName] [list $net $even $below $leaf]
  }
  set nets {}
  dict for {name entry} $found {
    lassign $entry net even below leaf
    set down ""
    foreach item $below {
      lassign $item out master kind
      if {$kind ne "buf"} {
        continue
      }
      lassign [dict get $found [$out getName]] - - next_below next_leaf
      if {$next_leaf} {
        set down [list $master]
        break
      }
      foreach next $next_below {
        lassign $next next_out next_master next_kind
        if {$next_kind eq "buf" && [lindex [dict get $found [$next_out getName]] 3]} {
          set down [list $master $next_master]
          break
        }
      }
    }
    lappend nets [list $net $even $leaf $down]
  }
  set ::tree_cache($key) $nets
  return $nets
}

# A new load on a start net takes the nearest net of the net's tree with a free load and the
# root's polarity. Where a net with a free load lies nearer by more than the penalty for each
# new buffer, new buffers on it take the load. On a clock (leaves_only), loads go only on leaves
# within reach, and new buffers copy a path from the net down to a leaf, so that the new leaf
# sits as deep as the others; a movable load (a spare flop) goes to the nearest leaf instead.
proc attach_tree {inst pin root leaves_only {movable 0} {gated 0}} {
  lassign [$inst getLocation] x y
  set best ""
  set best_cost -1
  foreach entry [tree_nets $root $gated] {
    lassign $entry net even leaf down
    if {!$leaves_only} {
      set down [list [$::db findMaster $::branch_buffer]]
    }
    if {!$even || [load_count $net] >= $::fanout_limit} {
      continue
    }
    lassign [driver_location $net] dx dy
    set distance [dbu_to_um [expr {abs($dx - $x) + abs($dy - $y)}]]
    set options {}
    if {!$leaves_only || ($leaf && ($movable || $distance <= $::clock_reach))} {
      lappend options [list $distance {}]
    }
    if {[llength $down] > 0 && !$movable} {
      lappend options [list [expr {$distance + $::leaf_penalty * [llength $down]}] $down]
    }
    foreach option $options {
      lassign $option cost chain
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $net $chain]
        set best_cost $cost
      }
    }
  }
  if {$best eq "" && $leaves_only && !$movable} {
    puts "[$inst getName]: no clock leaf or path to one with a free load; moved to a leaf"
    attach_tree $inst $pin $root $leaves_only 1 $gated
    return
  }
  if {$best eq ""} {
    error "[$inst getName]/$pin: no net of the tree of [$root getName] has a free load"
  }
  lassign $best net chain
  if {$movable && $best_cost > $::clock_reach} {
    lassign [driver_location $net] dx dy
    $inst setLocation $dx $dy
    $inst setPlacementStatus PLACED
  }
  set added {}
  foreach master $chain {
    set parent $net
    set name eco_leaf_[llength $::leaf_buffers]
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $net setSigType [$parent getSigType]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::leaf_buffers $buffer
    lappend ::new_cells $buffer
    lappend ::touched_nets $parent
    lappend added $net
  }
  set key "[$root getName] $gated"
  for {set level 0} {$level < [llength $added]} {incr level} {
    set rest [lrange $chain [expr {$level + 1}] end]
    set ::tree_cache($key) [concat [tree_nets $root $gated] \
      [list [list [lindex $added $level] 1 [expr {[llength $rest] == 0}] $rest]]]
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# A cell held by the scan order (dont_touch) is released for the change of one of its pins.
proc reconnect {term net} {
  set held 0
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  $term disconnect
  $term connect $net
  if {$held} {
    $inst setDoNotTouch 1
  }
}

# PATCH PROCEDURES
# The generated patch creates the cells and nets at once and queues each connection; the
# connections to the start's nets are made once the cells are placed, so that each new load
# takes the nearest net of its source's buffer tree with a free load.
set new_cells {}
set new_registers {}
set changed_registers {}
set connections {}
set clock_pins {}
set touched_nets {}

proc eco_register {name master q_net} {
  set scan_master [$::db findMaster [dict get $::scan_map $master]]
  set inst [odb::dbInst_create $::block $scan_master [odb_name $name]]
  set net [odb::dbNet_create $::block [odb_name $q_net]]
  [$inst findITerm Q] connect $net
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_gate {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_register_net {name pin} {
  set inst [find_cell $name]
  set kind [expr {$inst in $::new_cells ? "new" : "start"}]
  return [list $kind [[$inst findITerm $pin] getNet]]
}

proc eco_port_net {name} {
  return [list start [[$::block findBTerm $name] getNet]]
}

proc eco_const_net {value} {
  return [list const $value]
}

proc eco_pin {name pin source} {
  set inst [find_cell $name]
  if {[llength $source] == 1} {
    set kind [expr {[string match eco_net_* $source] ? "new" : "start"}]
    set source [list $kind [$::block findNet $source]]
  }
  if {[lindex $source 1] eq "NULL"} {
    error "$name/$pin: source net missing"
  }
  if {$inst ni $::new_cells} {
    if {$pin ne "D"} {
      error "$name/$pin: only the data pin of a start register may change"
    }
    lappend ::changed_registers $inst
  }
  lappend ::connections [list $inst $pin {*}$source]
}

proc eco_clock {name port} {
  lappend ::clock_pins [list [find_cell $name] $port]
}

# FUNCTIONAL CHANGE
source $reports/patch.tcl
puts "change: [llength $new_cells] cells, [llength $new_registers] registers, [llength [lsort -unique $changed_registers]] registers changed"

# SPARE GROUPS
# A grid of points over the core, off the macros, their halos and the pass-through corridor,
# whose pitch gives at least the configured number of groups.
set core [$block getCoreArea]
set corridor [lindex [[$block findRegion pass_corridor] getBoundaries] 0]
set keepouts [list [list [$corridor xMin] [$corridor yMin] [$corridor xMax] [$corridor yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $spare_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_points {pitch} {
  set core $::core
  set points {}
  set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
  set rows [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $pitch)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $pitch)}]
      set free 1
      foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set pitch [um 400]
while {[llength [set points [spare_points $pitch]]] < [dict get $eco_spares groups]} {
  set pitch [expr {$pitch - [um 1]}]
}
puts [format "spares: %d groups at a pitch of %.0f um" [llength $points] [dbu_to_um $pitch]]

set spare_cells {}
set spare_flops {}
set spare_hints {}
set index 0
foreach point $points {
  set prefix [format "spare_%03d" $index]
  set tie_low [odb::dbInst_create $block [$db findMaster [dict get $eco_spares tie_low]] ${prefix}_tielo]
  set tie_high [odb::dbInst_create $block [$db findMaster [dict get $eco_spares tie_high]] ${prefix}_tiehi]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [$tie_low findITerm L_LO] connect $low
  [$tie_high findITerm L_HI] connect $high
  lappend spare_cells $tie_low $tie_high
  foreach master [dict get $eco_spares gates] {
    set kind [regsub {^sg13g2_} [regsub {_\d+$} $master {}] {}]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    lappend spare_cells $inst
  }
  set flop [odb::dbInst_create $block [$db findMaster [dict get $eco_spares flop]] ${prefix}_flop]
  lappend spare_cells $flop
  lappend spare_flops $flop
  foreach inst [lrange $spare_cells end-[expr {[llength [dict get $eco_spares gates]] + 2}] end] {
    dict set spare_hints [$inst getName] $point
  }
  incr index
}

# Inputs of a group: the gates on the low tie and the mux, the flop's data and its reset on the
# high tie, each within the fanout limit.
foreach flop $spare_flops {
  set prefix [regsub {_flop$} [$flop getName] {}]
  set low [$block findNet ${prefix}_low]
  set high [$block findNet ${prefix}_high]
  foreach inst $spare_cells {
    if {![string match ${prefix}_* [$inst getName]] || [regexp {tie|flop} [$inst getName]]} {
      continue
    }
    set tie [expr {[string match *_mux2 [$inst getName]] ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie
      }
    }
  }
  [$flop findITerm D] connect $high
  [$flop findITerm RESET_B] connect $high
  foreach tie [list $low $high] {
    if {[load_count $tie] > $fanout_limit} {
      error "[$tie getName]: [load_count $tie] loads"
    }
  }
}
foreach inst $spare_cells {
  if {$inst ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}

# PLACEMENT HINTS
# A new cell starts at the mean of the start cells that drive its inputs and of its new
# neighbours, found by repeated averaging, and the legalizer then takes it to free sites.
set anchors {}
set neighbours {}
set members {}
foreach entry $connections {
  lassign $entry inst pin kind net
  set name [$inst getName]
  if {$kind eq "start" && $pin ni {RESET_B}} {
    dict lappend anchors $name [driver_location $net]
  }
  if {$kind eq "new"} {
    dict lappend members [$net getName] $inst
  }
}
# Cells on one new net are neighbours; a start register on it anchors the others.
dict for {net_name insts} $members {
  foreach iterm [[$block findNet $net_name] getITerms] {
    lappend insts [$iterm getInst]
  }
  set insts [lsort -unique $insts]
  foreach inst $insts {
    foreach other $insts {
      if {$other eq $inst} {
        continue
      }
      if {$other in $new_cells} {
        dict lappend neighbours [$inst getName] [$other getName]
      } else {
        dict lappend anchors [$inst getName] [$other getLocation]
      }
    }
  }
}
set hints {}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        if {[dict exists $hints $other]} {
          lappend points [dict get $hints $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  set hints $next
}
foreach inst $new_cells {
  if {![dict exists $hints [$inst getName]]} {
    error "[$inst getName]: no placed cell connects to it"
  }
}

# A hint inside a macro, its halo or the corridor goes to the nearest edge of that keep-out.
proc off_keepouts {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
  }
  return [list $x $y]
}

set hint_file [open $reports/hints.txt w]
foreach inst $new_cells {
  lassign [dict get $hints [$inst getName]] x y
  lassign [off_keepouts [expr {round($x)}] [expr {round($y)}]] x y
  puts $hint_file "[plain_name $inst] [dbu_to_um $x] [dbu_to_um $y]"
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
close $hint_file
foreach inst $spare_cells {
  lassign [dict get $spare_hints [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalization moves only new cells: the start's cells are locked around it, and around the
# repairs, whose diode and buffer insertion may shift neighbours.
proc lock_start {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_start {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

proc legalize_new_cells {} {
  lock_start
  adopt_corridor_cells
  detailed_placement
  unlock_start
  check_placement
}

proc count_moved {step} {
  set moved 0
  dict for {name entry} $::start_cells {
    set inst [$::block findInst $name]
    lassign $entry location orient master
    if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || [[$inst getMaster] getName] ne $master} {
      incr moved
    }
  }
  puts "start cells changed after $step: $moved"
}

global_route -start_incremental
legalize_new_cells

# CONNECTIONS
# Changed registers leave their old data net, which must keep a load. Loads on start nets are
# made once the new leaf buffers can be legalized with them.
set start_connections {}
foreach entry $connections {
  lassign $entry inst pin kind source
  lassign [$inst getLocation] x y
  switch -- $kind {
    new {
      set net $source
    }
    start {
      lappend start_connections [list $inst $pin $source]
      continue
    }
    const {
      set master [expr {$source ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_[llength $new_cells]]
      set net [odb::dbNet_create $block eco_tie_net_[llength $new_cells]]
      [$tie findITerm [expr {$source ? "L_HI" : "L_LO"}]] connect $net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend new_cells $tie
    }
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  reconnect $iterm $net
  if {$old ne "NULL"} {
    lappend touched_nets $old
    if {[load_count $old] == 0} {
      error "[$old getName]: left without a load when [$inst getName]/$pin moved"
    }
  }
  lappend touched_nets $net
}

# CLOCKS
# A new flop takes the nearest leaf of its clock's free-running tree with a free load, or a new
# leaf buffer on a parent of leaves, which later flops may share.

proc attach_clock {inst port} {
  attach_tree $inst CLK [[$::block findBTerm $port] getNet] 1
}

foreach entry $start_connections {
  attach_tree {*}$entry 0
}
foreach entry $clock_pins {
  attach_clock {*}$entry
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chains $chain [chain_flops $chain]
}

proc chain_clock {chain} {
  return [expr {$chain < $::scan_pix_chains ? "clk_pix" : "clk_fab"}]
}

# A spare flop belongs to the clock of the nearest chain flop, and takes the nearest clock leaf
# of that clock with a free load, behind a clock gate or not; beyond the reach it moves to that
# leaf. Its clock pin is metal, so a later fix can move it to any clock net.
set flop_clock {}
foreach entry $clock_pins {
  lassign $entry inst port
  dict set flop_clock [$inst getName] $port
}
set chain_places {}
dict for {chain flops} $chains {
  foreach inst $flops {
    lappend chain_places [list {*}[$inst getLocation] [chain_clock $chain]]
  }
}
foreach flop $spare_flops {
  lassign [$flop getLocation] x y
  set nearest_distance -1
  foreach place $chain_places {
    lassign $place ix iy clock
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest_distance < 0 || $d < $nearest_distance} {
      set nearest_distance $d
      set nearest_clock $clock
    }
  }
  attach_tree $flop CLK [[$block findBTerm $nearest_clock] getNet] 1 1 1
  dict set flop_clock [$flop getName] $nearest_clock
}
if {[llength $leaf_buffers] > 0} {
  legalize_new_cells
}

# SCAN
# Each new flop takes scan_enable from the nearest net of its tree with a free load and joins
# the chain of its clock whose flop lies nearest, behind that flop.
set enable_root [[$block findBTerm scan_enable] getNet]

# The scan input of the flop that follows in the chain, or the chain's scan output port. A new
# flop goes in ahead of it, so that no functional load of the previous flop moves.
proc scan_next {chain position} {
  set flops [dict get $::chains $chain]
  if {$position + 1 < [llength $flops]} {
    return [[lindex $flops [expr {$position + 1}]] findITerm SCD]
  }
  return [$::block findBTerm "scan_out\[$chain\]"]
}

set scan_flops [concat $new_registers $spare_flops]
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  attach_tree $flop SCE $enable_root 0

  set clock [dict get $flop_clock [$flop getName]]
  set best ""
  set best_distance -1
  dict for {chain flops} $chains {
    if {[chain_clock $chain] ne $clock || [llength $flops] >= $scan_max_length} {
      continue
    }
    foreach inst $flops {
      lassign [$inst getLocation] ix iy
      set d [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best [list $chain $inst]
        set best_distance $d
      }
    }
  }
  lassign $best chain previous
  set position [lsearch -exact [dict get $chains $chain] $previous]
  set term [scan_next $chain $position]
  set old [$term getNet]
  set q_net [scan_output_net $flop]
  reconnect $term $q_net
  [$flop findITerm SCD] connect $old
  lappend touched_nets $old $q_net
  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $previous]
  dict set chains $chain [linsert $flops [expr {$position + 1}] $flop]
}

legalize_new_cells

# Each chain is traced again from its port
set record [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
  set traced [chain_flops $chain]
  if {$traced ne $flops} {
    error "chain $chain: [llength $traced] flops traced, [llength $flops] stitched"
  }
  puts $record "chain $chain [chain_clock $chain] [llength $flops] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]"
}
close $record

# The wires of every touched net are taken up, so that the router routes them again.
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
check_placement

# REPAIR
# The start's cells keep their sizes: repairs may only add buffers, on failing paths alone.
estimate_parasitics -global_routing
write_slack_summary $reports/timing_before_repair.txt
report_checks -scenes func_slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/setup_before_repair.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports/hold_before_repair.rpt
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend start_insts $inst
  }
}
global_route -start_incremental
lock_start
repair_design_with_scan_nets
count_moved repair_design
repair_timing -setup -setup_margin 0
count_moved setup_repair
repair_timing -hold -hold_margin $eco_hold_margin
count_moved hold_repair
unlock_start
legalize_new_cells
global_route -end_incremental
lock_start
repair_antennas $antenna_cell -ratio_margin $antenna_margin
unlock_start
count_moved antenna_repair
global_route -start_incremental
legalize_new_cells
global_route -end_incremental
foreach inst $start_insts {
  $inst setDoNotTouch 0
}

detailed_route -output_drc $reports/drc.rpt -verbose 1

# START CELLS UNMOVED
set moved 0
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name: removed"
  }
  lassign [dict get $start_cells $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    puts "moved or resized: $name $location $orient $master to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    incr moved
  }
}
if {$moved > 0} {
  write_db $reports/zel_failed.odb
  error "$moved start cells moved or resized"
}

save_stage eco

# SUMMARY
set kinds {change 0 leaf 0 spare 0 repair 0}
set areas {change 0.0 leaf 0.0 spare 0.0 repair 0.0}
set listing [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match eco_leaf_* $name]} {
    set kind leaf
  } elseif {$inst in $new_cells} {
    set kind change
  } else {
    set kind repair
  }
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  puts $listing "$kind [plain_name $inst] [$master getName] [join [$inst getLocation] { }]"
}
close $listing

set summary [open $reports/eco_summary.txt w]
puts $summary "router violations: [count_markers $reports/drc.rpt]"
foreach kind {change leaf spare repair} {
  puts $summary [format "%s cells: %d, %.1f um2" $kind [dict get $kinds $kind] [dict get $areas $kind]]
}
puts $summary "spare groups: [llength $spare_flops]"
puts $summary "start cells moved, resized or removed: 0"
close $summary
