source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_slow_libs {
  read_liberty $lib
}

proc stage_dir {name} {
  set dir $::env(ZEL_BUILD)/$name
  file mkdir $dir
  return $dir
}

proc load_stage {name} {
  read_db [stage_dir $name]/zel.odb
}

proc save_stage {name} {
  set dir [stage_dir $name]
  write_db $dir/zel.odb
  write_def $dir/zel.def
  write_verilog $dir/zel.v
}

# Estimates per scene, with the wire capacitance of the scene's RC corner. A scene without a
# fast corner (the default one of the slow libraries too) takes the slow corner's.
proc set_wire_values {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set scale [rc_corner_scale $name]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $name
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] \
      -capacitance [expr {[lindex $::signal_wire_rc 1] * $scale}] -corner $name
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] \
      -capacitance [expr {[lindex $::clock_wire_rc 1] * $scale}] -corner $name
  }
}

proc rc_corner_scale {scene} {
  return [dict get $::rc_corner_scale [expr {[string match *_fast $scene] ? "fast" : "slow"}]]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instance name without the escapes that the netlist reader keeps
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The flop that drives a net, through buffers; empty if another cell comes first.
proc port_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc find_macro {name} {
  set pattern [dict get $::macro_paths $name]
  set master [dict get $::macro_masters_by_name $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}
