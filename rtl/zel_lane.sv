// One candidate lane: moment sums followed by the edge solver.
module zel_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic [6:0][6:0][11:0] in_window,
  output logic out_valid,
  output logic [11:0] angle,
  output logic [9:0] step,
  output logic [13:0] dx,
  output logic [13:0] dy
);

  logic moment_valid;
  logic signed [19:0] z11_re;
  logic signed [19:0] z11_im;
  logic signed [19:0] z20;

  zel_moment_lane u_moment (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .in_valid  (in_valid),
    .in_window (in_window),
    .out_valid (moment_valid),
    .out_z11_re(z11_re),
    .out_z11_im(z11_im),
    .out_z20   (z20)
  );

  zel_edge_solver u_solver (
    .clk      (clk),
    .rst_n    (rst_n),
    .cg_test  (cg_test),
    .in_valid (moment_valid),
    .in_z11_re(z11_re),
    .in_z11_im(z11_im),
    .in_z20   (z20),
    .out_valid(out_valid),
    .angle    (angle),
    .step     (step),
    .dx       (dx),
    .dy       (dy)
  );

endmodule
