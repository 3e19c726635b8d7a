# Scan chains by location, sourced by the placement script after the first global placement.
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# Followed back from the flop's clock pin through clock gates, buffers and inverters to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_masters [dict values $scan_map]
set pix_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $clock {
    clk_pix { lappend pix_flops $entry }
    clk_fab { lappend fab_flops $entry }
    default { error "[plain_name $inst] is clocked from '$clock', neither clk_pix nor clk_fab" }
  }
}
puts "scan flops: [llength $pix_flops] on clk_pix, [llength $fab_flops] on clk_fab"
if {[llength $fab_flops] > $scan_max_length} {
  error "[llength $fab_flops] clk_fab flops exceed one chain of $scan_max_length"
}

# ORDER
# Equal stripes from south to north, one per chain; inside a stripe, bands walked east and west in turn.
proc serpentine {flops} {
  set band [um $::scan_band_height]
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_height [lsort -integer -index 2 $pix_flops]
set stripe [expr {int(ceil(double([llength $by_height]) / $scan_pix_chains))}]
if {$stripe > $scan_max_length} {
  error "clk_pix chains would hold $stripe flops, more than $scan_max_length"
}
set chains {}
for {set chain 0} {$chain < $scan_pix_chains} {incr chain} {
  lappend chains [serpentine [lrange $by_height [expr {$chain * $stripe}] [expr {($chain + 1) * $stripe - 1}]]]
}
lappend chains [serpentine $fab_flops]

# A chain must not end on a synchronizer's first stage: move such a flop one place up.
proc is_first_stage {inst} {
  set name [plain_name $inst]
  return [expr {[regexp -- $::synchronizer_first_stage $name] && ![regexp -- $::synchronizer_exclude $name]}]
}

set fixed {}
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [is_first_stage [lindex $flops $index 0]]} {incr index -1} {}
  if {$index != $last} {
    set tail [lrange $flops $index $last]
    set flops [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
  }
  if {[llength $flops] > 0 && [is_first_stage [lindex $flops end 0]]} {
    error "every flop of a chain is a synchronizer first stage"
  }
  lappend fixed $flops
}
set chains $fixed

# STITCH
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing once a scan output port is taken off them
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable_net
}
set record [open [stage_dir place]/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable_net
    set previous [output_net [$inst findITerm Q]]
  }
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  set clock [expr {$chain < $scan_pix_chains ? "clk_pix" : "clk_fab"}]
  puts $record "chain $chain $clock [llength $flops] [plain_name [lindex $flops 0 0]] [plain_name [lindex $flops end 0]]"
  puts "chain $chain: $clock, [llength $flops] flops"
}
close $record
