source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage final
set_thread_count $::env(ZEL_THREADS)
set ::clock_tree_built 1
set spef [expr {[info exists ::env(ZEL_SPEF)] ? $::env(ZEL_SPEF) : "$::env(ZEL_BUILD)/final/zel.spef"}]
read_modes $spef

set report_dir [expr {[info exists ::env(ZEL_REPORT_DIR)] ? $::env(ZEL_REPORT_DIR) : "$::env(ZEL_BUILD)/final"}]
file mkdir $report_dir
set scenes {func_slow func_fast}
set clocks {clk_pix clk_fab}

# DATABASE COUNTS
# Flops are the sequential cells that are neither macros nor clock gates. The SRAM clock pins are
# the macros' connected clock terminals, BIST clocks included.
set database_flops 0
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend sram_clock_pins [plain_name $inst]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[$master isSequential]} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ![get_property $cell is_clock_gate]} {
      incr database_flops
    }
  }
}

proc pin_named {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# {clock {early late}} for each clock whose rising edge reaches the pin, as latency from that edge
proc clock_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((clk_\w+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict set found $clock [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  return $found
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REGISTER AND SRAM LATENCIES
# sinks(scene,clock,group) holds {name early late mid} for every pin that the clock reaches.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_memory]} {
    lappend flop_pins $pin
  }
}

set flop_mid {}
set flop_clock {}
foreach scene $scenes {
  foreach clock $clocks {
    set sinks($scene,$clock,flops) {}
    set sinks($scene,$clock,sram) {}
  }
  foreach pin $flop_pins {
    set name [get_full_name [$pin instance]]
    dict for {clock times} [clock_arrivals $pin $scene] {
      lassign $times early late
      set mid [expr {($early + $late) / 2}]
      lappend sinks($scene,$clock,flops) [list $name $early $late $mid]
      dict set flop_mid $scene $name $mid
      dict set flop_clock $name $clock
    }
  }
  foreach name $sram_clock_pins {
    dict for {clock times} [clock_arrivals [pin_named $name] $scene] {
      lassign $times early late
      lappend sinks($scene,$clock,sram) [list $name $early $late [expr {($early + $late) / 2}]]
    }
  }
}

# SRAM READ REGISTERS
# The registers that a macro port's clock pin launches into. The BIST clock pins launch no arc in
# the macros' Liberty (read data is timed from A_CLK or B_CLK alone), so each is held to the read
# registers of its port's own clock pin.
proc read_registers {clock_pin scene} {
  set launching [string map {_BIST_CLK _CLK} $clock_pin]
  set registers {}
  foreach path [find_timing_paths -from [pin_named $launching] -scenes $scene -path_delay max \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [get_full_name [[$path pin] instance]]
  }
  return [lsort -unique $registers]
}

# PORT REGISTERS
# Flops that capture from an input port or launch to an output port. The reset inputs are left
# out, because they are asynchronous and bounded with the clock latency ignored. Only 20 paths are
# taken into each output, which holds while every output is driven from a register.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_pix clk_fab rst_pix_n rst_fab_n}} {
    lappend data_inputs $port
  }
}

proc port_registers {inputs scene} {
  set registers {}
  foreach path [find_timing_paths -from $inputs -scenes $scene -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend registers [get_full_name [[$path pin] instance]]
  }
  foreach path [find_timing_paths -to [all_outputs] -scenes $scene -path_delay max -group_path_count 100000 \
      -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]
  }
  return [lsort -unique $registers]
}

# LOCAL SKEW
# The timer's worst latency difference between a launching and a capturing clock pin joined by a
# path, less CRPR and without the uncertainty: late launch against early capture for setup, early
# launch against late capture for hold. Its sinks include clock gates and macros.
proc local_skew {scene clock check} {
  with_output_to_variable text [list report_clock_skew -$check -scenes $scene -clocks $clock -digits 4]
  if {![regexp {(-?[\d.]+) source latency (\S+)} $text -> source launch]
      || ![regexp {(-?[\d.]+) target latency (\S+)} $text -> target capture]
      || ![regexp {(-?[\d.]+) CRPR} $text -> crpr]} {
    return {}
  }
  return [list [expr {$source + $target + $crpr}] $launch $capture]
}

# REPORTS
# Latency runs from the clock port to the clock pin, propagated, with the 5% derates. "mid" is the
# arrival midway between early and late, from which the constraints count the port budgets.
# Range skew is the greatest less the least mid latency at the flops. Local skew comes from the
# timer's clock skew report and includes clock gates and macros. The sign-off command's latency
# and skew figures cover the registers alone, without the SRAM pins. Its port skew is the mid
# latency of a register on a port path against the mean over its clock's registers, which the
# port rows compute in the same way. It extracts the layout afresh, so its figures can differ
# slightly from these.
set csv [open $report_dir/clock_report.csv w]
set text [open $report_dir/clock_report.txt w]
puts $csv "database,flops,$database_flops"
puts $csv "database,sram_clock_pins,[llength $sram_clock_pins]"
puts $text "Parasitics: $spef"
puts $text "Database: $database_flops flops, [llength $sram_clock_pins] SRAM clock pins"

foreach scene $scenes {
  puts $text "\nLatency at $scene (ns)"
  puts $text [format "%-8s %-6s %-6s %6s %8s %8s %8s" clock sinks basis count least mean greatest]
  foreach clock $clocks {
    foreach group {flops sram} {
      foreach {basis column} {mid 3 early 1 late 2} {
        set values [lsort -real [lmap sink $sinks($scene,$clock,$group) {lindex $sink $column}]]
        set row [list [llength $values] [lindex [concat $values 0] 0] [mean $values] [lindex [concat 0 $values] end]]
        puts $csv [format "latency,%s,%s,%s,%s,%d,%.4f,%.4f,%.4f" $scene $clock $group $basis {*}$row]
        puts $text [format "%-8s %-6s %-6s %6d %8.3f %8.3f %8.3f" $clock $group $basis {*}$row]
      }
    }
  }

  puts $text "\nSkew at $scene (ns)"
  foreach clock $clocks {
    set ordered [lsort -real -index 3 $sinks($scene,$clock,flops)]
    if {[llength $ordered]} {
      set earliest [lindex $ordered 0]
      set latest [lindex $ordered end]
      set range [expr {[lindex $latest 3] - [lindex $earliest 3]}]
      puts $csv [format "skew,%s,%s,range,%.4f,%s,%s" $scene $clock $range [lindex $latest 0] [lindex $earliest 0]]
      puts $text [format "%-8s range  %7.3f  latest %s, earliest %s" $clock $range [lindex $latest 0] [lindex $earliest 0]]
    }
    foreach check {setup hold} {
      set skew [local_skew $scene $clock $check]
      if {[llength $skew]} {
        lassign $skew value launch capture
        puts $csv [format "skew,%s,%s,local_%s,%.4f,%s,%s" $scene $clock $check $value $launch $capture]
        puts $text [format "%-8s %-6s %7.3f  launch %s, capture %s" $clock $check $value $launch $capture]
      }
    }
  }

  puts $text "\nSRAM clock pins against the mean of their read registers at $scene (ns)"
  puts $text [format "%-48s %-8s %8s %9s %8s" pin clock latency registers mean]
  foreach clock $clocks {
    foreach sink $sinks($scene,$clock,sram) {
      lassign $sink name early late mid
      set times {}
      foreach register [read_registers $name $scene] {
        if {[dict exists $flop_mid $scene $register]} {
          lappend times [dict get $flop_mid $scene $register]
        }
      }
      puts $csv [format "sram,%s,%s,%s,%.4f,%d,%.4f" $scene $clock $name $mid [llength $times] [mean $times]]
      puts $text [format "%-48s %-8s %8.3f %9d %8.3f" $name $clock $mid [llength $times] [mean $times]]
    }
  }

  puts $text "\nPort registers against the mean flop latency of their clock at $scene (ns)"
  set port_sinks {}
  foreach register [port_registers $data_inputs $scene] {
    if {[dict exists $flop_mid $scene $register]} {
      dict lappend port_sinks [dict get $flop_clock $register] [list $register [dict get $flop_mid $scene $register]]
    }
  }
  foreach clock $clocks {
    set average [mean [lmap sink $sinks($scene,$clock,flops) {lindex $sink 3}]]
    set worst {- 0.0 0.0}
    set registers [expr {[dict exists $port_sinks $clock] ? [dict get $port_sinks $clock] : {}}]
    foreach entry $registers {
      lassign $entry register time
      if {abs($time - $average) > [lindex $worst 2]} {
        set worst [list $register $time [expr {abs($time - $average)}]]
      }
    }
    lassign $worst register time offset
    puts $csv [format "port,%s,%s,%d,%.4f,%s,%.4f,%.4f" $scene $clock [llength $registers] $offset $register $time $average]
    puts $text [format "%-8s %4d registers, worst %.3f: %s at %.3f, mean %.3f" $clock [llength $registers] \
      $offset $register $time $average]
  }
}
close $csv
close $text
puts "clock report: $report_dir/clock_report.txt, $report_dir/clock_report.csv"
