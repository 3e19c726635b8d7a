source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

load_stage place
set_thread_count $::env(ZEL_THREADS)
read_sdc $::env(ZEL_SDC)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# The corridor is opened to the tree builder while it works. With the exclusive region each
# pass-through register got a leaf net of its own from above the south row, and those 290 nets
# overflowed the corridor at global routing; opened, the registers share 40 leaf nets.
set corridor [[ord::get_db_block] findRegion pass_corridor]
$corridor setRegionType INCLUSIVE
# The SRAMs hold their write data for up to 0.84 ns after the clock at the slow corner, so the
# tree builds their clock pins ahead of the registers. The pass-through registers are the
# farthest sinks, and are asked ahead as well so that they come out near the tree's mean.
# Without a buffer distance the tree keeps 7 to 13 levels; at 160 um it had 54.
set early_pins {}
foreach name [dict keys $macro_paths] {
  set macro [plain_name [find_macro $name]]
  foreach port {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    lappend early_pins {*}[get_pins -quiet $macro/$port]
  }
}
set_clock_latency -$macro_clock_lead $early_pins
set_clock_latency -$pass_clock_lead [get_pins -hierarchical u_pass.stage*/CLK]

# RECORD PORT REGISTERS
# The record port's output registers sit behind a clock gate, and the builder balances that
# branch coarsely: they came 0.25 to 0.46 ns after the clk_fab mean, against a port skew limit of
# 0.5 ns, so they are asked for ahead of the other sinks. The builder moved them by more than
# asked: a lead of 0.35 ns put them 0.04 to 0.19 ns ahead of the mean.
set record_clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match $record_output_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set register [port_register [$bterm getNet]]
  if {$register eq ""} {
    continue
  }
  set clock_net [[$register findITerm CLK] getNet]
  foreach driver [$clock_net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      lappend record_clock_pins [get_pins [plain_name $register]/CLK]
    }
  }
}
puts "record port registers behind clock gates: [llength $record_clock_pins]"
if {[llength $record_clock_pins] == 0} {
  error "no record port register behind a clock gate"
}
set_clock_latency -$record_clock_lead $record_clock_pins
# The trees are built on the nominal wire capacitance. Built on the slow RC corner's, 12% higher,
# the clk_pix trunk and branches took twice the buffers of run 06 and about 2 mW more.
set corner_scale $rc_corner_scale
dict set rc_corner_scale slow 1.0
set_wire_values
estimate_parasitics -placement
build_clock_trees $cts_cluster_size $cts_max_skew
set rc_corner_scale $corner_scale
set_wire_values

# CORRIDOR LEAVES
# The builder puts the pass-through registers' leaf buffers above the south row, about 400 um
# from their sinks, and a leaf net that detoured round the macros reached 0.34 ns of clock slew
# at the typical corner. Each such leaf buffer moves to the middle of its registers, so that the
# long wire is the buffer's input and the registers see a short net. The tree cell that drives
# that wire was sized for the short one that the builder saw: one layout had 20 of them at drive
# 1 or 2, whose 0.15 pF of wire gave 1 ns of slew and put the pass-through registers 0.88 ns
# after the clk_pix mean, over the port-skew limit. Each is raised to corridor_drive.
set corridor_box [lindex [$corridor getBoundaries] 0]
set moved_leaves 0
set corridor_leaves {}
set corridor_drive 8
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set pass_sinks 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp $pass_stage1_pattern|$pass_stage2_pattern [plain_name [$iterm getInst]]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    } else {
      set pass_sinks 0
    }
  }
  if {$driver eq "" || !$pass_sinks || [llength $xs] == 0} {
    continue
  }
  lassign [$driver getLocation] x y
  if {$y < [$corridor_box yMax]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $driver setLocation $x $y
  incr moved_leaves
  lappend corridor_leaves $driver
}
puts "corridor leaves moved to their registers: $moved_leaves"
set raised_parents 0
foreach leaf [lsort -unique $corridor_leaves] {
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set parent [$iterm getInst]
    if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$parent getMaster] getName] -> kind drive] && $drive < $corridor_drive} {
      $parent swapMaster [[ord::get_db] findMaster ${kind}_$corridor_drive]
      incr raised_parents
    }
  }
}
puts "tree cells driving corridor leaves raised to drive $corridor_drive: $raised_parents"
adopt_corridor_cells
$corridor setRegionType EXCLUSIVE

# SRAM CLOCKS
# A macro's clock pin must not come later than its read registers, since the read into the
# register is the tightest path. Each macro clock pin moves up to the net in front of its leaf
# buffer, which saves that buffer's delay; a leaf left without loads is removed. Where the leaf
# keeps other loads, it is made the strongest of the tree's sizes instead.
foreach name [dict keys $macro_paths] {
  set macro [find_macro $name]
  foreach port {A_CLK B_CLK} {
    set pin [$macro findITerm $port]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set leaf_net [$pin getNet]
    set leaf ""
    foreach driver [$leaf_net getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
      }
    }
    if {$leaf eq "" || ![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} {
      continue
    }
    set parent_net [[$leaf findITerm A] getNet]
    set loads [expr {[llength [$leaf_net getITerms]] - 1}]
    if {$loads == 1} {
      $pin disconnect
      $pin connect $parent_net
      puts "$name $port: moved from [$leaf getName] to [$parent_net getName]"
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    } else {
      $leaf swapMaster [[ord::get_db] findMaster $macro_clock_buffer]
      puts "$name $port: [$leaf getName] keeps $loads loads, now $macro_clock_buffer"
    }
  }
}

# Setup repair resized the tree's cells for area (its root came out as sg13g2_buf_1), so the
# tree is kept as built.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
puts "clock tree: $tree_cells cells held"

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains [stage_dir cts]/scan_chains.txt
adopt_corridor_cells
detailed_placement

# PORT BUFFERS
# Every port that switches meets a buffer first: an input drives one, an output is driven by one.
proc port_net_is_bare {bterm net} {
  foreach iterm [$net getITerms] {
    set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$inward && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set port_buffers 0
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk_pix clk_fab} || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  if {[port_net_is_bare $bterm $net]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
  lappend port_nets [$bterm getName]
}
puts "port buffers: $port_buffers inserted"

# A buffer inserted on a net takes every load of it, so the loads inside the block followed the
# output's buffer onto the wire to the pin. They go back to the buffer's input: the pin's wire
# then carries no internal load, the chip's load and coupling on it reach no register or gate, and
# the abstract counts no gate of the block on an output pin.
set moved_loads 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    continue
  }
  set driver_net [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $driver_net
      incr moved_loads
    }
  }
}
puts "loads moved off output pin nets: $moved_loads"

# Later repairs took the buffers off both reset ports and one output, so every cell right at a
# port is held.
foreach name $port_nets {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
adopt_corridor_cells
detailed_placement

# Port budgets now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set reports [stage_dir cts]
report_clock_skew -digits 3 > $reports/skew_tree.rpt
write_slack_summary $reports/slack_tree.txt

# TIMING REPAIR
repair_design_with_scan_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_corridor_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_corridor_cells
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage cts

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/area.rpt
report_clock_skew -digits 3 > $reports/skew.rpt
write_slack_summary $reports/timing_summary.txt
write_sram_report $reports/sram_clock.rpt
foreach scene {func_slow shift_slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/setup_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
