# MODES AND CORNERS
# The fast libraries are read only here: read earlier, they time the default scene, and the
# tree builder then balanced the tree at the fast corner.
# The func SDC holds scan_enable at 0, so the scan chains are timed in the shift mode alone.
proc read_modes {} {
  read_liberty $::fast_lib
  foreach lib $::macro_fast_libs {
    read_liberty $lib
  }
  read_sdc -mode func $::env(ZEL_SDC)
  read_sdc -mode shift $::env(ZEL_SHIFT_SDC)
  set slow [concat [list $::slow_lib] $::macro_slow_libs]
  set fast [concat [list $::fast_lib] $::macro_fast_libs]
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set_wire_values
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
# One line for each scene, clock and check: worst slack, total negative slack, failing endpoints.
proc slack_line {scene clock delay} {
  set worst [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return [format "%-10s %-7s %-5s no paths" $scene $clock [expr {$delay eq "max" ? "setup" : "hold"}]]
  }
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  set tns 0.0
  set failing 0
  if {$wns < 0} {
    foreach path [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
      incr failing
    }
  }
  return [format "%-10s %-7s %-5s WNS %7.3f ns  TNS %9.3f ns  %6d failing" $scene $clock \
    [expr {$delay eq "max" ? "setup" : "hold"}] $wns $tns $failing]
}

proc write_slack_summary {file} {
  set summary [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach clock {clk_pix clk_fab} {
      foreach delay {max min} {
        set line [slack_line $scene $clock $delay]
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
