# CLOCKS
set pix_period 8.000
set fab_period 13.333

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# Setup uncertainty is 3% of each period, rounded up to the picosecond.
set_clock_uncertainty -setup 0.240 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.400 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off and the clock gates and reset synchronizers work normally.
set_case_analysis 0 [get_ports scan_enable]
# Functional mode: the reset synchronizers are in the path and the gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_pix clk_fab}]
set reset_ports [get_ports {rst_pix_n rst_fab_n}]
set data_inputs [get_ports -filter "direction == input" {pix_* pass_in_* rec_ready scan_enable test_mode scan_in* bist_* rst_*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set pix_clock [at_mean_arrival clk_pix]
set fab_clock [at_mean_arrival clk_fab]

# PIXEL STREAM
set pixel_inputs [get_ports {pix_valid pix_frame_start pix_row_start pix_data*}]
set_input_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $pixel_inputs
set_input_delay {*}$pix_clock -min 0 $pixel_inputs

# PASS-THROUGH
set pass_inputs [get_ports pass_in_*]
set_input_delay {*}$pix_clock -max [expr {0.45 * $pix_period}] $pass_inputs
set_input_delay {*}$pix_clock -min 0 $pass_inputs

set pass_outputs [get_ports pass_out_*]
set_output_delay {*}$pix_clock -max [expr {0.45 * $pix_period}] $pass_outputs
set_output_delay {*}$pix_clock -min 0 $pass_outputs

# RECORD PORT
set record_inputs [get_ports rec_ready]
set_input_delay {*}$fab_clock -max [expr {0.50 * $fab_period}] $record_inputs
set_input_delay {*}$fab_clock -min 0 $record_inputs

set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay {*}$fab_clock -max [expr {0.50 * $fab_period}] $record_outputs
set_output_delay {*}$fab_clock -min 0 $record_outputs

# SRAM BIST
set bist_inputs [get_ports {bist_enable bist_select* bist_addr* bist_wdata* bist_write bist_read}]
set_input_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $bist_inputs
set_input_delay {*}$pix_clock -min 0 $bist_inputs

set bist_outputs [get_ports bist_rdata*]
set_output_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $bist_outputs
set_output_delay {*}$pix_clock -min 0 $bist_outputs

# SCAN
# Chains 0 to 14 hold clk_pix flops and chain 15 the clk_fab flops.
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fab_scan_inputs [get_ports {scan_in[15]}]
set fab_scan_outputs [get_ports {scan_out[15]}]
set scan_controls [get_ports {scan_enable test_mode}]

set_input_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $pix_scan_inputs
set_input_delay {*}$pix_clock -min 0 $pix_scan_inputs
set_output_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $pix_scan_outputs
set_output_delay {*}$pix_clock -min 0 $pix_scan_outputs

set_input_delay {*}$fab_clock -max [expr {0.40 * $fab_period}] $fab_scan_inputs
set_input_delay {*}$fab_clock -min 0 $fab_scan_inputs
set_output_delay {*}$fab_clock -max [expr {0.40 * $fab_period}] $fab_scan_outputs
set_output_delay {*}$fab_clock -min 0 $fab_scan_outputs

set_input_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $scan_controls
set_input_delay {*}$pix_clock -min 0 $scan_controls
set_input_delay {*}$fab_clock -max [expr {0.40 * $fab_period}] -add_delay $scan_controls
set_input_delay {*}$fab_clock -min 0 -add_delay $scan_controls

# CROSSINGS BETWEEN CLK_PIX AND CLK_FAB
# Every crossing is bounded to half a clk_pix period from the launching register or pin, clock
# latency aside. A Gray pointer must reach its first synchronizer stage well inside one period of
# the faster clock so that the receiver never samples two codes at once; the other half is left
# for the skew between the pointer bits and the capture setup.
set crossing_bound [expr {0.5 * $pix_period}]
set fifo_synchronizers [get_pins {u_fifo.*stage1*/D}]

# Record FIFO pointers and reset phases, at the first stage of each zel_sync. Every path into
# these pins comes from the other clock, since each side is reset by its own domain alone.
set_max_delay $crossing_bound -ignore_clock_latency -to $fifo_synchronizers
# Hold has no meaning across unrelated clocks; the synchronizer resolves the arrival.
set_false_path -hold -to $fifo_synchronizers

# ASYNCHRONOUS RESET INPUTS
# The reset pins are asserted asynchronously and released through a synchronizer in their own domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# The reset pins carry no clock, so hold from them is not timed.
set_false_path -hold -from $reset_ports
