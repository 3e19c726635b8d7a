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

proc set_wire_values {} {
  foreach {layer resistance capacitance} $::layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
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
