# CLOCKS
# Both clocks shift at 25 MHz.
set pix_period 40.0
set fab_period 40.0

create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# Setup uncertainty is 3% of the period.
set_clock_uncertainty -setup 1.200 [get_clocks {clk_pix clk_fab}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_enable]
# Scan shift: clock gates are held open and both resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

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
set_input_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $pass_inputs
set_input_delay {*}$pix_clock -min 0 $pass_inputs

set pass_outputs [get_ports pass_out_*]
set_output_delay {*}$pix_clock -max [expr {0.40 * $pix_period}] $pass_outputs
set_output_delay {*}$pix_clock -min 0 $pass_outputs

# RECORD PORT
set record_inputs [get_ports rec_ready]
set_input_delay {*}$fab_clock -max [expr {0.40 * $fab_period}] $record_inputs
set_input_delay {*}$fab_clock -min 0 $record_inputs

set record_outputs [get_ports {rec_valid rec_data*}]
set_output_delay {*}$fab_clock -max [expr {0.40 * $fab_period}] $record_outputs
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
# The crossings keep the functional bound of half a clk_pix period (4.000 ns), so that one
# layout meets both modes and a Gray pointer never spreads over more than one functional cycle.
set crossing_bound 4.000
set fifo_synchronizers [get_pins {u_fifo.*stage1*/D}]

# Record FIFO pointers and reset phases, at the first stage of each zel_sync. Every path into
# these pins comes from the other clock, since each side is reset by its own domain alone.
set_max_delay $crossing_bound -ignore_clock_latency -to $fifo_synchronizers
# Hold has no meaning across unrelated clocks; the synchronizer resolves the arrival.
set_false_path -hold -to $fifo_synchronizers

# ASYNCHRONOUS RESET INPUTS
# In test mode the reset pins reach every flop through the synchronizer bypass, so they get the
# largest bound that the specification allows (one functional clk_pix period) to leave room for
# the reset tree.
set reset_bound 8.000
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
# The reset pins carry no clock, so hold from them is not timed.
set_false_path -hold -from $reset_ports
