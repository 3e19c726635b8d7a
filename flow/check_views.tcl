# VIEW CHECK SESSIONS
# ZEL_CHECK_SESSION is flat (the routed netlist and SPEF of the views at one corner, with one
# set of constraints) or model (the Liberty model of one mode and corner, instantiated in the
# harness, with the harness constraints). Reports go to ZEL_CHECK_OUT, where
# scripts/check_views.py reads them.
source [file join [file dirname [info script]] settings.tcl]

set session $::env(ZEL_CHECK_SESSION)
set corner $::env(ZEL_CHECK_CORNER)
set out $::env(ZEL_CHECK_OUT)
file mkdir $out
switch -- $corner {
  slow {
    set libraries [concat [list $slow_lib] $macro_slow_libs]
  }
  fast {
    set libraries [concat [list $fast_lib] $macro_fast_libs]
  }
  default {
    error "unknown corner $corner"
  }
}

# PORT GROUPS
# Name, direction, ports
set port_groups {
  pixel_in   input  {pix_*}
  pass_in    input  {pass_in_*}
  pass_out   output {pass_out_*}
  record_in  input  {rec_*}
  record_out output {rec_*}
  bist_in    input  {bist_*}
  bist_out   output {bist_*}
  scan_in    input  {scan_in*}
  scan_out   output {scan_out*}
}

# The messages of one command, kept in a file of their own. An error still stops the session.
proc captured {name command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  set sink [open $::out/$name.txt w]
  puts -nonewline $sink $text
  close $sink
  if {$failed} {
    error $message
  }
}

# The worst setup and hold path of each group and clock, from its inputs or to its outputs, one
# line each: group, check, clock, startpoint, endpoint, slack, arrival, required, arrival at the
# first point, capture clock latency and launch edge, the times in seconds.
proc report_groups {tag} {
  set sink [open $::out/$tag.groups.tsv w]
  foreach {group direction patterns} $::port_groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set launch [get_property $end startpoint_clock]
        set launch_edge [expr {$launch eq "NULL" ? 0.0 : [lindex [$launch waveform] 0]}]
        set first [lindex [get_property $end points] 0]
        set port_arrival [sta::time_ui_sta [get_property $first arrival]]
        puts $sink [join [list $group $delay $clock_name \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
          [$end slack] [$end data_arrival_time] [$end data_required_time] $port_arrival \
          [$end target_clk_delay] $launch_edge] \t]
      }
    }
  }
  close $sink
}

if {$session eq "flat"} {
  # FLAT BLOCK
  # One set of constraints a session, read as sign-off reads them into the session's own mode,
  # so that the project's budget procedures pick its reference registers at this corner alone.
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $::env(ZEL_CHECK_NETLIST)
  link_design zel
  captured spef {read_spef $::env(ZEL_CHECK_SPEF)}
  report_parasitic_annotation -report_unannotated > $out/annotation.txt

  set ::clock_tree_built 1
  captured sdc {read_sdc $::env(ZEL_CHECK_SDC)}
  report_groups flat
} elseif {$session eq "model"} {
  # MODEL IN THE HARNESS
  # The corner's cell library gives the port drivers of the constraints.
  read_liberty [lindex $libraries 0]
  captured liberty {read_liberty $::env(ZEL_CHECK_LIBERTY)}
  read_verilog $::env(ZEL_CHECK_HARNESS)
  link_design zel_harness
  set ::clock_tree_built 1
  captured sdc {read_sdc $::env(ZEL_CHECK_SDC)}
  report_groups model

  # Each clock's arrival at the model's pin, which is the port driver's delay into that pin
  set sink [open $out/clocks.tsv w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_arrival -digits 6 [get_pins u_zel/$name]]
    if {![regexp "\\($name \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
      error "no rising arrival of $name at u_zel/$name: $text"
    }
    puts $sink [join [list $name [sta::time_ui_sta $early] [sta::time_ui_sta $late]] \t]
  }
  close $sink
} else {
  error "unknown session $session"
}

set sink [open $out/complete.txt w]
puts $sink "$session $corner"
close $sink
