# ARGUMENTS: cones as Verilog, mapped netlist, period aimed at, fanout limit, kinds of gate that the
# spare groups hold
set logic [lindex $argv 0]
set out [lindex $argv 1]
set period [lindex $argv 2]
set fanout [lindex $argv 3]
set kinds [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the spare kinds are free. The mapper needs a buffer too; the netlist must use none.
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $kinds} {
    lappend barred $cell
  }
}
set_dont_use $barred

# For delay, with buffers where a net has more loads than a spare gate drives fast
read_rtl -top eco_logic $logic
set_max_fanout $fanout [current_design]
synthesize -period $period
report_cell_usage
write_netlist -noattr $out
