# Registers whose next state release 1.3 changes: the row marker's bits 10:0. Every other register
# of the patched synthesis is new or keeps its function, which the equivalence of the ECO's
# netlist with that synthesis proves.
changed = [
  "u_contour.u_writer.fifo_wdata[0]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[1]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[2]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[3]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[4]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[5]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[6]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[7]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[8]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[9]$_DFF_P_",
  "u_contour.u_writer.fifo_wdata[10]$_DFF_P_",
]

# The kinds of cell that a spare group holds
[spares]
gates = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_mux2_1"]
flop = "sg13g2_sdfrbpq_1"

# Assignment to spare cells
[assign]
fanout_limit = 8
seed = 13
restarts = 8
moves = 20000
rounds = 3
clock_weight = 3.0
depth_weight = 8.0
reach_um = 400.0
start_temperature = 100.0
end_temperature = 1.0
cluster_loads = 100
cluster_spread_um = 100000.0
wire_ff_per_um = 0.173
ocv = 0.05
unknown_driver_ns_per_pf = 10.0
period_ns = 8.928
uncertainty_ns = 0.268
clock_margin_ns = 0.15
slack_goal_ns = 0.8
timing_weight = 2000.0
# Slew at a new net's driver: the goal leaves margin below the Liberty limit (2.507 ns at the slow
# corner), and each ns above it costs as a ns of slack below the slack goal
slew_goal_ns = 1.5
slew_weight = 1.0
hold_margin_ns = 0.08
clock_branch_ns_per_um = 0.0003
clock_reach_um = 400.0
hold_price_um_per_ns = 1000.0
hold_mux_ns = 0.1
existing_weight = 10.0
existing_margin_ns = 0.3
join_buffer_loads = 3
route_factor = 1.3
stage_factor = 1.25
wire_kohm_per_um = 0.00207
