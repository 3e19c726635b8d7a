# HAND-OFF VIEWS
# One session writes the views of one corner (ZEL_CORNER = slow or fast): the Liberty model of
# the routed block and, at the slow corner, the LEF abstract. Only that corner's libraries are
# read, so no delay of the other corner can reach the model.
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(ZEL_CORNER)
set views $::env(ZEL_VIEWS)
file mkdir $views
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

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(ZEL_BUILD)/final/zel.odb

# CONSTRAINTS OF THE MODEL
# The functional constraints with the built tree, less the port drivers, the derates and the
# clock uncertainty: a port's driving cell would be counted into every arc of the model, and the
# chip's own constraints bring its derates and uncertainty. The lines left out are listed in the
# log, and the model is not written if none was found.
set ::clock_tree_built 1
set source [open $::env(ZEL_SDC) r]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} {
    puts "model constraints leave out: $line"
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "no driver, derate or uncertainty line found in $::env(ZEL_SDC)"
}
set model_sdc $views/zel_model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $model_sdc

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
read_spef $::env(ZEL_BUILD)/final/zel.spef

write_timing_model -library_name zel_$corner -cell_name zel $views/zel_$corner.lib

if {$corner eq "slow"} {
  # Each layer that the block uses is closed over the whole die except at the pins, so the chip
  # routes across the block only above TopMetal1.
  write_abstract_lef -bloat_occupied_layers $views/zel.lef
}
