# RELEASE 1.3 COSTING
# The start's timing where the metal-only ECO joins it, from release 1.2's final database and its
# extracted parasitics, at one corner a session: arrival at the drivers of the nets that the new
# logic reads, required time at the registers whose next state changes, the clock's arrival at
# the leaves that new flops may take, and each spare flop's clock and scan input hold slack.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

read_db $::env(ZEL_BASE)/final/zel.odb
set_thread_count $::env(ZEL_THREADS)
set ::clock_tree_built 1
# One corner a session, so that every query reads that corner
set corner $::env(ZEL_CORNER)
set spef $::env(ZEL_BASE)/final/zel.spef
read_liberty $fast_lib
foreach lib $macro_fast_libs {
  read_liberty $lib
}
read_sdc -mode func $::env(ZEL_SDC)
read_sdc -mode shift $::env(ZEL_SHIFT_SDC)
read_spef -name rc_$corner [rc_corner_spef $spef $corner]
set libraries [expr {$corner eq "slow" ? [concat [list $slow_lib] $macro_slow_libs] : [concat [list $fast_lib] $macro_fast_libs]}]
foreach mode {func shift} {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef rc_$corner
}
set_mode func

set points [open $::env(ZEL_POINTS) r]
set table [open $::env(ZEL_COSTING) w]
puts $table "kind,name,clock,arrival_ns,required_ns,slack_ns"

proc value {text} {
  if {$text eq "" || [string match *INF* $text]} {
    return ""
  }
  return [format %.4f $text]
}

while {[gets $points line] >= 0} {
  lassign $line kind name
  set net [get_nets -quiet $name]
  if {$kind eq "net"} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet -of_objects $net]
    }
    set arrival [value [get_property [lindex $driver 0] arrival_max]]
    set slack [value [get_property [lindex $driver 0] slack_max]]
    puts $table "net,$name,,$arrival,,$slack"
  } elseif {$kind eq "pin"} {
    set pin [get_pins $name]
    set arrival [value [get_property $pin arrival_max]]
    set slack [value [get_property $pin slack_max]]
    set required ""
    if {$arrival ne "" && $slack ne ""} {
      set required [format %.4f [expr {$arrival + $slack}]]
    }
    puts $table "pin,$name,,$arrival,$required,$slack"
  } elseif {$kind eq "flop"} {
    # A spare flop: its clock, the clock's arrival and the hold slack of its scan input, the
    # less of the two modes
    set clock_pin [get_pins $name/CLK]
    set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]]
    set arrival [value [get_property $clock_pin arrival_max_rise]]
    set slack [value [get_property [get_pins $name/SCD] slack_min]]
    set_mode shift
    set shift_slack [value [get_property [get_pins $name/SCD] slack_min]]
    set_mode func
    if {$shift_slack ne "" && ($slack eq "" || $shift_slack < $slack)} {
      set slack $shift_slack
    }
    puts $table "flop,$name,[join $clocks { }],$arrival,,$slack"
  } elseif {$kind eq "clock"} {
    set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
    # The rising edge alone: the falling edge's arrival belongs to the other mode's waveform.
    set arrival [value [get_property [lindex $sinks 0] arrival_max_rise]]
    puts $table "clock,$name,clk_pix,$arrival,,"
  }
}
close $points
close $table
