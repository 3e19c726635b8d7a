// Arithmetic right shift that rounds to nearest with ties away from zero.
module zel_round_shift #(
  parameter int IN_WIDTH = 8,
  parameter int OUT_WIDTH = 8,
  parameter int SHIFT = 1
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [OUT_WIDTH-1:0] result
);

  if (SHIFT == 0) begin : g_pass
    logic signed [IN_WIDTH:0] extended;
    assign extended = {value[IN_WIDTH-1], value};
    assign result = extended[OUT_WIDTH-1:0];
  end else begin : g_round
    // (v + half - sign) >>> s, one bit wider so that the bias never overflows
    logic signed [IN_WIDTH:0] extended;
    logic signed [IN_WIDTH:0] half;
    logic signed [IN_WIDTH:0] sign;
    logic signed [IN_WIDTH:0] biased;
    logic signed [IN_WIDTH:0] shifted;

    assign extended = {value[IN_WIDTH-1], value};
    assign half = (IN_WIDTH + 1)'(1) <<< (SHIFT - 1);
    assign sign = {{IN_WIDTH{1'b0}}, value[IN_WIDTH-1]};
    assign biased = extended + half - sign;
    assign shifted = biased >>> SHIFT;
    assign result = shifted[OUT_WIDTH-1:0];
  end

endmodule
