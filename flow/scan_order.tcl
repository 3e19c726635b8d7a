# SCAN ORDER BY CLOCK TREE
# Sourced by the clock tree script once the trees are built. A depth-first walk of each clock
# tree takes the flops of one leaf net in a row, and leaves of one parent next to each other.
# The clk_pix flops are cut into 15 equal runs of that order, one a chain, and the clk_fab flops
# form chain 15. A shift from one flop to the next then shares all or most of its clock path,
# and hold needs no buffer there. Stitched by location alone, about a third of the scan hops
# got a hold buffer, and every one of them crossed from one leaf net to another.

proc nearest_index {insts here} {
  lassign $here hx hy
  set best 0
  set best_distance -1
  set index 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $hx) + abs($y - $hy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# The flop whose scan input the net reaches, through buffers and inverters only (repairs put
# pairs of inverters on some scan nets); "" at the chain's end.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [scan_successor [$out getNet]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set inst [scan_successor $net]] ne ""} {
    lappend flops $inst
    if {[llength $flops] > $::scan_max_length} {
      error "chain $chain: more than $::scan_max_length flops traced"
    }
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Buffers and inverters left driving nothing once the scan inputs have moved; only buffers,
# inverters and delay cells may go.
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  odb::dbNet_destroy $net
  set removed 0
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      incr removed [remove_unloaded_buffers $input]
    }
  }
  return $removed
}

proc is_first_stage {inst} {
  set name [plain_name $inst]
  return [expr {[regexp -- $::synchronizer_first_stage $name] && ![regexp -- $::synchronizer_exclude $name]}]
}

# The clock gate above a leaf net, or "" where the leaf hangs on the free tree.
proc leaf_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {gcp} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Early clock arrival of a register's clock pin, as the timer has it once the trees are built
proc clock_arrival {inst} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins [plain_name $inst]/CLK]]
  set times [regexp -all -inline {\(clk_\w+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text]
  if {[llength $times] < 3} {
    error "no clock arrival at [plain_name $inst]/CLK: $text"
  }
  return [lindex $times 1]
}

proc order_scan_chains {record_file} {
  set block [ord::get_db_block]
  # Each chain keeps its flops and its course by location, but once the course meets a flop, it
  # takes the chain's other flops of that leaf net next, nearest first. Behind a clock gate of up
  # to 64 of the chain's flops (a record-queue entry), it takes all of the gate's flops, a leaf
  # net at a time from the latest clock to the earliest: a shift between two leaves of one gate
  # then never goes to a later clock, and needs no hold buffer.
  set arrival [dict create]
  set new_chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops [chain_flops $chain]
    set by_leaf [dict create]
    set gate_of [dict create]
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![dict exists $by_leaf $leaf]} {
        set gate [leaf_gate [[$inst findITerm CLK] getNet]]
        dict set gate_of $leaf $gate
        if {$gate ne ""} {
          dict set arrival $leaf [clock_arrival $inst]
        }
      }
      dict lappend by_leaf $leaf $inst
    }
    set by_gate [dict create]
    dict for {leaf gate} $gate_of {
      if {$gate ne ""} {
        dict lappend by_gate $gate $leaf
      }
    }
    dict for {gate leaves} $by_gate {
      set count 0
      foreach leaf $leaves {
        incr count [llength [dict get $by_leaf $leaf]]
      }
      if {$count > 64} {
        dict unset by_gate $gate
      }
    }
    set taken [dict create]
    set ordered {}
    foreach inst $flops {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set gate [dict get $gate_of $leaf]
      set leaves [list $leaf]
      if {$gate ne "" && [dict exists $by_gate $gate]} {
        set timed {}
        foreach other [dict get $by_gate $gate] {
          lappend timed [list $other [dict get $arrival $other]]
        }
        set leaves [lmap entry [lsort -real -decreasing -index 1 $timed] {lindex $entry 0}]
      }
      set here [$inst getLocation]
      foreach leaf $leaves {
        set rest {}
        foreach other [dict get $by_leaf $leaf] {
          if {![dict exists $taken [$other getName]]} {
            lappend rest $other
          }
        }
        while {[llength $rest] > 0} {
          set index [nearest_index $rest $here]
          set next [lindex $rest $index]
          set rest [lreplace $rest $index $index]
          lappend ordered $next
          dict set taken [$next getName] 1
          set here [$next getLocation]
        }
      }
    }
    if {[llength $ordered] != [llength $flops]} {
      error "chain $chain: [llength $ordered] of [llength $flops] flops ordered"
    }
    lappend new_chains $ordered
  }

  set record [open $record_file w]
  set old_nets {}
  set moved 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set ordered [lindex $new_chains $chain]
    # A chain must not end on a synchronizer's first stage: the last flop that is not one moves
    # to the end.
    set end [expr {[llength $ordered] - 1}]
    for {set index $end} {$index >= 0 && [is_first_stage [lindex $ordered $index]]} {incr index -1} {}
    if {$index < 0} {
      error "chain $chain: every flop is a synchronizer first stage"
    }
    if {$index != $end} {
      set inst [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $inst
      lset new_chains $chain $ordered
    }
    # Stitch in the new order
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
      set scd [$inst findITerm SCD]
      set old [$scd getNet]
      if {$old ne $previous} {
        # Cells next to a port are held against repairs, and are let go for the reconnection.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $scd disconnect
        $scd connect $previous
        $inst setDoNotTouch $held
        lappend old_nets [$old getName]
        incr moved
      }
      set previous [scan_output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne $previous} {
      $scan_out disconnect
      $scan_out connect $previous
      lappend old_nets [$old getName]
    }
    set clock [expr {$chain < $::scan_pix_chains ? "clk_pix" : "clk_fab"}]
    puts $record "chain $chain $clock [llength $ordered] [plain_name [lindex $ordered 0]] [plain_name [lindex $ordered end]]"
  }
  close $record
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_unloaded_buffers $net]
    }
  }
  # Each chain is traced again from its port once all are stitched.
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set traced [chain_flops $chain]
    if {$traced ne [lindex $new_chains $chain]} {
      error "chain $chain: [llength $traced] flops traced after ordering, [llength [lindex $new_chains $chain]] stitched"
    }
  }
  puts "scan order: $moved scan inputs moved, $removed buffers left unloaded removed"
}
