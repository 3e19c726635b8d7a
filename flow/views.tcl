# HAND-OFF VIEWS
# ZEL_VIEW names the session. A corner (slow or fast) writes the Liberty models of both modes at
# that corner and, at the slow corner, the LEF abstract. A mode and corner (func_slow, for
# example) writes the stand-alone constraints of that mode at that corner. Each session reads
# only its corner's libraries and the SPEF at its RC corner, so no delay of the other corner can
# reach its views.
source [file join [file dirname [info script]] settings.tcl]

set view $::env(ZEL_VIEW)
set views $::env(ZEL_VIEWS)
set records $views/work
file mkdir $records
if {[regexp {^(func|shift)_(slow|fast)$} $view -> mode corner]} {
  set task constraints
} elseif {$view in {slow fast}} {
  set task models
  set corner $view
} else {
  error "unknown view $view"
}
if {$corner eq "slow"} {
  set libraries [concat [list $slow_lib] $macro_slow_libs]
} else {
  set libraries [concat [list $fast_lib] $macro_fast_libs]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}

# The constraints are written by OpenROAD, whose timer sign-off uses, and it reads the routed
# netlist since it cannot open the place-and-route tool's database. That tool's own timer had
# put the register nearest the mean clk_pix arrival 4.5 ps (slow) and 7.6 ps (fast) away from
# the one that sign-off picks.
if {$task eq "models"} {
  read_db $::env(ZEL_BUILD)/final/zel.odb
} else {
  read_verilog $::env(ZEL_BUILD)/final/zel_final.v
  link_design zel
}
set ::clock_tree_built 1

proc read_lines {file} {
  set source [open $file r]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

proc write_lines {file lines} {
  set sink [open $file w]
  puts -nonewline $sink [join $lines \n]
  close $sink
}

if {$task eq "models"} {
  # TIMING MODELS
  # Each mode's constraints with the built tree, less the port drivers, the derates and the
  # clock uncertainty: a port's driving cell would be counted into every arc of the model, and
  # the chip's own constraints bring its derates and uncertainty. The lines left out are listed
  # in the log, and no model is written if none was found.
  foreach mode {func shift} {
    set kept {}
    set dropped 0
    foreach line [read_lines constraints/zel_$mode.sdc] {
      if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
        puts "$mode model constraints leave out: $line"
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "no driver, derate or uncertainty line found in constraints/zel_$mode.sdc"
    }
    set model_sdc $records/zel_${mode}_model_$corner.sdc
    write_lines $model_sdc $kept
    read_sdc -mode $mode $model_sdc
    define_scene $mode -mode $mode -liberty $libraries
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  read_spef $::env(ZEL_BUILD)/final/zel_$corner.spef

  foreach mode {func shift} {
    write_timing_model -scene $mode -library_name zel_${mode}_$corner -cell_name zel \
      $views/zel_${mode}_$corner.lib
  }

  if {$corner eq "slow"} {
    # Each layer that the block uses is closed over the whole die except at the pins, so the
    # chip routes across the block only above TopMetal1.
    write_abstract_lef -bloat_occupied_layers $views/zel.lef
  }
} else {
  # STAND-ALONE CONSTRAINTS
  # The project's constraints take each port budget's reference register from the sign-off
  # command's budget procedures, which a chip team cannot read. The constraints are read here as
  # sign-off reads them, one mode and corner in a session, and written again with the register
  # that the budget procedures picked named in place of the call. The register nearest the mean arrival
  # differs between the corners, so each corner has its own file. Only the lines below are
  # changed, and any other use of the budget procedures stops the session.
  set project_sdc constraints/zel_$mode.sdc
  read_spef $::env(ZEL_BUILD)/final/zel_$corner.spef
  read_sdc $project_sdc

  set handoff [list "# Written by flow/views.tcl from $project_sdc for the routed netlist of this build at the $corner corner."]
  set in_tree_test 0
  set resolved 0
  foreach line [read_lines $project_sdc] {
    if {[regexp {^\s*if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$} $line]} {
      set in_tree_test 1
      continue
    }
    if {$in_tree_test} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set in_tree_test 0
      } else {
        lappend handoff [string trimleft $line]
      }
      continue
    }
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {$sourced ne "/opt/signoff/sdc.tcl"} {
        error "$project_sdc sources $sourced, which the hand-off constraints cannot carry"
      }
      lappend handoff "# The reference registers are those nearest the mean clock arrival of this routed tree."
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "no reference register found for $clock: $words"
      }
      set pin [get_full_name [lindex $words 3]]
      puts "$mode $corner reference for $clock: $pin"
      lappend handoff "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      incr resolved
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built} $line]} {
      error "$project_sdc uses the budget procedures in a way the hand-off constraints do not resolve: $line"
    }
    lappend handoff $line
  }
  if {$resolved == 0} {
    error "no port budget reference found in $project_sdc"
  }
  write_lines $views/zel_${mode}_${corner}_handoff.sdc $handoff
}
