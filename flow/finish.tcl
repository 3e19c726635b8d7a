source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage eco
set_thread_count $::env(ZEL_THREADS)

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
set final [stage_dir final]
write_db $final/zel.odb
write_def $final/zel.def
write_verilog -remove_cells $fill_cells $final/zel_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/zel_final_pg.v

# ROUTED TIMING
# The SPEF at nominal wire values is the hand-off view; the timing reads its copies at the slow
# and fast RC corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/zel.spef
set ::clock_tree_built 1
read_modes $final/zel.spef
write_slack_summary $final/timing_summary.txt
write_sram_report $final/sram_clock.rpt
report_clock_skew -digits 3 > $final/skew.rpt
foreach scene {func_slow shift_slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $final/setup_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $final/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/limits.rpt

# The scan enable nets are constant under case analysis; their limits are read with it lifted.
set_mode func
unset_case_analysis [get_ports {scan_enable test_mode}]
report_check_types -scenes func_slow -max_slew -max_capacitance -max_fanout -violators > $final/limits_scan.rpt
set_case_analysis 0 [get_ports {scan_enable test_mode}]
report_design_area > $final/area.rpt

# WIRE, ROUTER MARKERS AND ANTENNAS
# Fillers change no wire, so the router's last report stands.
set wire_length 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
set antennas [check_antennas -report_file $final/antenna.rpt]

# LOADS ON OUTPUT PIN NETS
set pin_loads 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr pin_loads
    }
  }
}

set summary [open $final/final_summary.txt w]
puts $summary [format "signal wire length %.0f um" [dbu_to_um $wire_length]]
puts $summary "router violations: [count_markers [stage_dir eco]/drc.rpt]"
puts $summary "antenna violations: $antennas"
puts $summary "internal loads on output pin nets: $pin_loads"
with_output_to_variable area report_design_area
puts $summary [string trim $area]
close $summary
