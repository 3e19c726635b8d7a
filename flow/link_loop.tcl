source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage final
set_thread_count $::env(ZEL_THREADS)
set ::clock_tree_built 1
set spef [expr {[info exists ::env(ZEL_SPEF)] ? $::env(ZEL_SPEF) : "$::env(ZEL_BUILD)/final/zel.spef"}]
read_modes $spef

set report_dir [expr {[info exists ::env(ZEL_REPORT_DIR)] ? $::env(ZEL_REPORT_DIR) : "$::env(ZEL_BUILD)/final"}]
file mkdir $report_dir
set clock clk_pix
set period [get_property [get_clocks $clock] period]

# LOOP REGISTERS
# The flat netlist keeps the window's words as entry[48 j + 47 : 48 j], so the head word's pair
# index is entry[47:38]. The contour writer stores a record in RECORD_WIDTH bits (read from its
# RTL), so lane l's link field is stage_record[w l + 7 : w l] for that width w.
# Bit 0 of a candidate's 12-bit angle plays no part in the 10-bit angle, so it is left out.
set contour_rtl [file join [file dirname [info script]] .. rtl zel_contour.sv]
set rtl_file [open $contour_rtl]
set text [read $rtl_file]
close $rtl_file
if {![regexp {localparam\s+int\s+RECORD_WIDTH\s*=\s*(\d+)\s*;} $text -> record_width]} {
  puts "FAIL: no RECORD_WIDTH in $contour_rtl"
  exit 1
}
set head_cells {}
set queue_cells {}
set window_cells {}
foreach cell [get_cells -regexp {u_contour\.u_window\.(entry|valid)\[[0-9]+\].*}] {
  if {![get_property $cell is_sequential]} {
    continue
  }
  regexp {\.(entry|valid)\[(\d+)\]} [get_full_name $cell] -> field bit
  lappend queue_cells $cell
  if {($field eq "entry" && $bit >= 38 && $bit <= 47) || ($field eq "valid" && $bit == 0)} {
    lappend head_cells $cell
  }
  if {($field eq "entry" && $bit < 144) || ($field eq "valid" && $bit < 3)} {
    lappend window_cells $cell
  }
}

foreach lane {0 1} {
  set link_cells($lane) {}
  set angle_cells($lane) {}
}
foreach cell [get_cells -regexp {u_contour\.stage_record\[[0-9]+\].*}] {
  regexp {stage_record\[(\d+)\]} [get_full_name $cell] -> bit
  if {[get_property $cell is_sequential] && $bit % $record_width < 8} {
    lappend link_cells([expr {$bit / $record_width}]) $cell
  }
}
foreach cell [get_cells -regexp {u_contour\.g_capture\[[0-9]\]\.angle\[[0-9]+\].*}] {
  regexp {g_capture\[(\d)\]\.angle\[(\d+)\]} [get_full_name $cell] -> lane bit
  if {[get_property $cell is_sequential] && $bit > 0} {
    lappend angle_cells($lane) $cell
  }
}

proc clock_pins {cells} {
  return [lmap cell $cells {get_pins [get_full_name $cell]/CLK}]
}
proc data_pins {cells} {
  return [lmap cell $cells {get_pins [get_full_name $cell]/D}]
}

# name starts ends
set path_sets [list \
  loop [clock_pins $head_cells] [data_pins $queue_cells] \
  window_lane0 [clock_pins $window_cells] [data_pins $link_cells(0)] \
  window_lane1 [clock_pins $window_cells] [data_pins $link_cells(1)] \
  angle_lane0 [clock_pins $angle_cells(0)] [data_pins $link_cells(0)] \
  angle_lane1 [clock_pins $angle_cells(1)] [data_pins $link_cells(1)]]

set report [open $report_dir/link_loop.rpt w]
set failed 0
proc verdict {faults} {
  if {[llength $faults]} {
    set ::failed 1
    return FAIL
  }
  return PASS
}

puts $report [format "Link loop of the contour writer, mode func, %s at %.3f ns" $clock $period]
puts $report "Parasitics: $spef\n"
puts $report "Registers: [llength $head_cells] head, [llength $queue_cells] queue, [llength $window_cells] window,\
  [llength $link_cells(0)] and [llength $link_cells(1)] link field, [llength $angle_cells(0)] and\
  [llength $angle_cells(1)] candidate angle (lanes 0 and 1)"
foreach {name starts ends} $path_sets {
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts $report "FAIL $name: no registers found"
    set failed 1
  }
}

# PATHS
# A path passes when it is a setup or hold check of clk_pix against clk_pix in the clock's own
# group, with no path delay, capture at one period for setup and at the launch edge for hold, and
# positive slack. Every start and every end of a set must have a path.
proc path_faults {path delay} {
  global clock period
  set faults {}
  set role [expr {$delay eq "max" ? "setup" : "hold"}]
  set capture [expr {$delay eq "max" ? $period : 0.0}]
  if {[$path is_unconstrained] || ![$path is_check]} {
    lappend faults unconstrained
  }
  if {[$path is_path_delay]} {
    lappend faults "path delay"
  }
  if {[$path check_role] ne $role} {
    lappend faults "check [$path check_role]"
  }
  if {[get_name [$path source_clk]] ne $clock || [get_name [$path target_clk]] ne $clock
      || [$path path_group_name] ne $clock} {
    lappend faults "clock [get_name [$path source_clk]] to [get_name [$path target_clk]], group [$path path_group_name]"
  }
  if {abs([sta::time_sta_ui [$path target_clk_time]] - $capture) > 1e-6} {
    lappend faults "capture edge at [sta::time_sta_ui [$path target_clk_time]] ns"
  }
  if {[$path slack] <= 0} {
    lappend faults "slack [format %.3f [sta::time_sta_ui [$path slack]]] ns"
  }
  return $faults
}

proc register_name {pin} {
  return [get_full_name [$pin instance]]
}

# Cells on the path between its start and end registers
proc path_depth {path} {
  set registers [list [register_name [get_property $path startpoint]] [register_name [$path pin]]]
  set cells {}
  foreach point [get_property $path points] {
    set name [register_name [get_property $point pin]]
    if {$name ni $registers} {
      dict set cells $name 1
    }
  }
  return [dict size $cells]
}

puts $report "\nEnds and starts count the registers with a path. Slack, required time (ns) and depth (cells between"
puts $report "the two registers) are those of the worst path."
puts $report [format "\n%-4s %-13s %-9s %-5s %6s %6s %8s %9s %6s  %s" "" set scene check ends starts slack required depth "worst path"]
set path_pins {}
foreach {name starts ends} $path_sets {
  foreach scene {func_slow func_fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -from $starts -to $ends -scenes $scene -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set faults {}
      set reached {}
      foreach path $paths {
        dict set reached [get_full_name [$path pin]] 1
        foreach fault [path_faults $path $delay] {
          lappend faults "[get_full_name [$path pin]]: $fault"
        }
        foreach point [get_property $path points] {
          dict set path_pins [get_full_name [get_property $point pin]] 1
        }
      }
      if {[dict size $reached] != [llength $ends]} {
        lappend faults "[expr {[llength $ends] - [dict size $reached]}] ends without a path"
      }
      set launching 0
      foreach start $starts {
        set own [find_timing_paths -from $start -to $ends -scenes $scene -path_delay $delay -group_path_count 1]
        if {[llength $own]} {
          incr launching
        } else {
          lappend faults "[register_name $start]: no path to the set's ends"
        }
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      if {[llength $paths] == 0} {
        puts $report [format "%-4s %-13s %-9s %-5s %6d %6d  no path" [verdict $faults] $name $scene $check 0 $launching]
        continue
      }
      set worst [lindex $paths 0]
      puts $report [format "%-4s %-13s %-9s %-5s %6d %6d %8.3f %9.3f %6d  %s -> %s" [verdict $faults] $name $scene \
        $check [dict size $reached] $launching [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst required]] \
        [path_depth $worst] [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
      foreach fault [lrange $faults 0 19] {
        puts $report "     $fault"
      }
      if {[llength $faults] > 20} {
        puts $report "     and [expr {[llength $faults] - 20}] more"
      }
    }
  }
}

# PATH CONE
# Nets on some path from the start registers to the end pins, traced through the combinational
# cells of the database: reached forward from the starts' outputs and backward from the ends.
proc stops_trace {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc iterm_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc net_name {net} {
  return [string map {\\ {}} [$net getName]]
}

proc trace_cone {start_cells end_pins} {
  set block [ord::get_db_block]
  set forward {}
  set pending {}
  foreach cell $start_cells {
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $forward $net]} {
      continue
    }
    dict set forward $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [stops_trace $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }

  set backward {}
  set pending {}
  foreach pin $end_pins {
    set iterm [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $backward $net]} {
      continue
    }
    dict set backward $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [stops_trace $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # Pins and cells of the cone: each net's driver and its loads inside the cone or at an end
  set ends {}
  foreach pin $end_pins {
    dict set ends [get_full_name $pin] 1
  }
  set cone {}
  dict for {net seen} $forward {
    if {![dict exists $backward $net]} {
      continue
    }
    dict set cone net:[net_name $net] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [iterm_name $iterm]
      set inside 0
      if {[$iterm isOutputSignal]} {
        set inside 1
      } elseif {[dict exists $ends $name]} {
        set inside 1
      } elseif {![stops_trace $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $backward [$output getNet]]} {
            set inside 1
          }
        }
      }
      if {$inside} {
        dict set cone pin:$name 1
        dict set cone cell:[plain_name $inst] 1
      }
    }
  }
  return $cone
}

# Every register of the sets with each of its pins, the clock, and the cones' pins, cells and nets
set loop_objects [dict create clock:$clock 1]
foreach {name starts ends} $path_sets {
  set start_cells [lmap pin $starts {$pin instance}]
  set end_cells [lmap pin $ends {$pin instance}]
  foreach cell [concat $start_cells $end_cells] {
    dict set loop_objects cell:[get_full_name $cell] 1
    foreach pin [get_pins -of_objects $cell] {
      dict set loop_objects pin:[get_full_name $pin] 1
    }
  }
  set cone [trace_cone $start_cells $ends]
  set cone_size($name) [llength [lsearch -all [dict keys $cone] cell:*]]
  set loop_objects [dict merge $loop_objects $cone]
}
set outside 0
dict for {pin seen} $path_pins {
  if {![dict exists $loop_objects pin:$pin]} {
    incr outside
  }
}
puts $report "\nTraced cones (combinational cells and registers): [join [lmap {name starts ends} $path_sets {format "%s %d" $name $cone_size($name)}] {, }]"
puts $report "[dict size $path_pins] pins on the reported paths, $outside of them outside the traced cones"
if {$outside} {
  set failed 1
}

# EXCEPTIONS
# The timer writes each mode's constraints with every object resolved. Each exception is read
# back, and it touches the loop when one of its -from, -to or -through objects is a register of
# the sets or one of its pins, clk_pix itself, or a pin, cell or net of a traced cone.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing}
proc read_exceptions {file} {
  set reader [interp create -safe]
  foreach kind {pins ports cells nets clocks} {
    $reader eval [format {
      proc get_%s {args} {
        set names {}
        foreach arg $args {
          if {![string match -* $arg]} {
            foreach name $arg {
              lappend names %s:$name
            }
          }
        }
        return $names
      }
    } $kind [string trimright $kind s]]
  }
  $reader eval {set exceptions {}}
  foreach command $::exception_commands {
    $reader eval [format {proc %s {args} {lappend ::exceptions [list %s $args]}} $command $command]
  }
  $reader eval {proc unknown {args} {}}
  set channel [open $file r]
  $reader eval [read $channel]
  close $channel
  set exceptions [$reader eval {set exceptions}]
  interp delete $reader
  return $exceptions
}

proc exception_objects {arguments} {
  set objects {}
  set option ""
  foreach word $arguments {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge option]} {
      continue
    }
    if {$option ne ""} {
      lappend objects {*}[concat {*}$word]
      set option ""
    }
  }
  return $objects
}

puts $report "\nExceptions as the timer resolved them"
foreach mode {func shift} {
  set written $report_dir/link_loop_$mode.sdc
  write_sdc -mode $mode $written
  set exceptions [read_exceptions $written]
  set faults {}
  set lines {}
  foreach exception $exceptions {
    lassign $exception command arguments
    if {$command eq "set_disable_timing"} {
      set objects [concat {*}[lsearch -all -inline -not -glob $arguments -*]]
    } else {
      set objects [exception_objects $arguments]
    }
    set touched [lmap object $objects {expr {[dict exists $loop_objects $object] ? $object : [continue]}}]
    set flags [lsearch -all -inline -glob $arguments -*]
    lappend lines [format "  %-20s %-40s %4d objects, %d on the loop" $command [join $flags] [llength $objects] \
      [llength $touched]]
    foreach object [lrange $touched 0 9] {
      lappend faults "$command [join $flags] touches $object"
    }
  }
  puts $report [format "%-4s %-5s %d exceptions" [verdict $faults] $mode [llength $exceptions]]
  puts $report [join $lines \n]
  foreach fault $faults {
    puts $report "     $fault"
  }
}

# WORST PATHS
foreach {name starts ends} $path_sets {
  puts $report "\nWorst setup path of $name at func_slow"
  with_output_to_variable text [list report_checks -from $starts -to $ends -scenes func_slow -path_delay max \
    -format full -digits 3]
  puts $report $text
}

puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report
puts "link loop: [expr {$failed ? "FAIL" : "PASS"}], $report_dir/link_loop.rpt"
if {$failed} {
  exit 1
}
