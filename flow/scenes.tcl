# MODES AND CORNERS
# The fast libraries are read only here: read earlier, they time the default scene, and the
# tree builder then balanced the tree at the fast corner.
# The func SDC holds scan_enable at 0, so the scan chains are timed in the shift mode alone.
# With a routed design's SPEF, each scene gets a copy at its RC corner. The port budgets count
# from the clock's mean arrival when the SDC is read, so the slow copy is read ahead of it.
proc read_modes {{spef ""}} {
  if {$spef ne ""} {
    read_spef [rc_corner_spef $spef slow]
  }
  read_liberty $::fast_lib
  foreach lib $::macro_fast_libs {
    read_liberty $lib
  }
  read_sdc -mode func $::env(ZEL_SDC)
  read_sdc -mode shift $::env(ZEL_SHIFT_SDC)
  set slow [concat [list $::slow_lib] $::macro_slow_libs]
  set fast [concat [list $::fast_lib] $::macro_fast_libs]
  set parasitics {slow {} fast {}}
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -name rc_$corner [rc_corner_spef $spef $corner]
      dict set parasitics $corner [list -spef rc_$corner]
    }
  }
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow {*}[dict get $parasitics slow]
    define_scene ${mode}_fast -mode $mode -liberty $fast {*}[dict get $parasitics fast]
  }
  set_wire_values
}

# A copy of the SPEF beside it whose capacitance unit carries the corner's scale. It is written
# under a name of its own and then renamed, since two sessions may read the same SPEF at once.
proc rc_corner_spef {spef corner} {
  set copy [file rootname $spef]_$corner.spef
  set partial $copy.[pid]
  set scale [dict get $::rc_corner_scale $corner]
  set source [open $spef r]
  set sink [open $partial w]
  fconfigure $source -translation binary
  fconfigure $sink -translation binary
  set found 0
  while {!$found && [gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $sink $line
  }
  fcopy $source $sink
  close $source
  close $sink
  if {!$found} {
    file delete $partial
    error "$spef has no C_UNIT line"
  }
  file rename -force $partial $copy
  return $copy
}

# SCAN ENABLE NETS
# Case analysis holds scan_enable and test_mode in both modes, so repair_design leaves their nets
# alone, while sign-off still judges their slew (315 scan enable pins were over the limit). The
# func mode lifts the case analysis for the repair and then sets it again as its SDC does.
proc repair_design_with_scan_nets {} {
  set_mode func
  unset_case_analysis [get_ports {scan_enable test_mode}]
  repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}

# CORRIDOR
# Buffers and ties that the repairs put in the pass-through corridor join its group, so the
# legalizer keeps them there.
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
    if {$y < [$box yMax] && [regexp {^sg13g2_(buf|inv|tie|dly)} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "corridor takes $adopted buffers and ties"
}

# SLACK SUMMARY
# One line for each scene, check and side: worst slack, total negative slack, failing endpoints.
# The checks are those that sign-off times: register paths by clock, recovery and removal, the
# crossing bounds of set_max_delay, and the enables of the clock gates.
proc check_paths {scene check delay args} {
  switch -- $check {
    async {
      set selection [list -path_group asynchronous]
    }
    max_delay {
      set selection [list -path_group [list "path delay"]]
    }
    gating {
      set selection [list -to [clock_gate_enables]]
    }
    default {
      set selection [list -path_group $check]
    }
  }
  return [find_timing_paths -scenes $scene -path_delay $delay {*}$selection {*}$args]
}

proc clock_gate_enables {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == GATE"]
}

proc slack_line {scene check delay} {
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  set worst [check_paths $scene $check $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return [format "%-10s %-9s %-5s no paths" $scene $check $side]
  }
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  set tns 0.0
  set failing 0
  if {$wns < 0} {
    foreach path [check_paths $scene $check $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
      incr failing
    }
  }
  return [format "%-10s %-9s %-5s WNS %7.3f ns  TNS %9.3f ns  %6d failing" $scene $check $side $wns $tns $failing]
}

proc write_slack_summary {file} {
  set summary [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach check {clk_pix clk_fab async max_delay gating} {
      foreach delay {max min} {
        set line [slack_line $scene $check $delay]
        puts $line
        puts $summary $line
      }
    }
  }
  close $summary
}

# SRAM CLOCKS
# Early and late latency of a rising clock at a pin, as the timer reports its arrival.
proc pin_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk_\w+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

# Each macro port's clock against that of its read data registers, and the worst read slack.
proc write_sram_report {file} {
  set report [open $file w]
  puts $report [format "%-5s %-5s %-13s %-13s %-13s %s" macro port "macro clock" "register clock" "read slack" "capture register"]
  foreach name [dict keys $::macro_paths] {
    set inst [find_macro $name]
    foreach port {A_CLK B_CLK} {
      set clock_pin [get_pins -quiet "[plain_name $inst]/$port"]
      if {[llength $clock_pin] == 0} {
        continue
      }
      set paths [find_timing_paths -scenes func_slow -from $clock_pin -path_delay max -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report "$name $port: no read path"
        continue
      }
      set path [lindex $paths 0]
      set register [get_full_name [$path pin]]
      set register_clock ""
      foreach pin [get_pins -of_objects [[$path pin] instance]] {
        if {[string match */CLK [get_full_name $pin]]} {
          set register_clock $pin
        }
      }
      puts $report [format "%-5s %-5s %-13s %-13s %7.3f ns    %s" $name $port \
        [join [pin_latency $clock_pin func_slow] :] [join [pin_latency $register_clock func_slow] :] \
        [sta::time_sta_ui [$path slack]] $register]
    }
  }
  close $report
}

# ROUTER MARKERS
proc count_markers {file} {
  set count 0
  set report [open $file r]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}
