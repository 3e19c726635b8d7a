// Restoring division of a smaller numerator, quotient bits most significant first.
module zel_divider #(
  parameter int WIDTH = 19,
  parameter int QUOTIENT = 14,
  parameter int SIDE = 1,
  parameter int STEPS = 1,
  localparam int STAGES = (QUOTIENT + STEPS - 1) / STEPS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_numerator,
  input  logic [WIDTH-1:0] in_denominator,
  input  logic [SIDE-1:0] in_side,
  output logic [STAGES-1:0] stage_valid,
  output logic out_valid,
  output logic [QUOTIENT-1:0] out_quotient,
  output logic [WIDTH-1:0] out_denominator,
  output logic [SIDE-1:0] out_side
);

  // The quotient is floor(numerator * 2**QUOTIENT / denominator) when the
  // numerator is below the denominator; otherwise it is meaningless.

  function automatic int stage_end(int stage);
    int last;
    last = (stage + 1) * STEPS;
    return (last > QUOTIENT) ? QUOTIENT : last;
  endfunction

  logic [WIDTH-1:0] remainder_in [QUOTIENT];
  logic [WIDTH-1:0] remainder_out [QUOTIENT];
  logic [WIDTH-1:0] denominator_in [QUOTIENT];
  logic [QUOTIENT-1:0] bit_out;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BEGIN = s * STEPS;
    localparam int END = stage_end(s);

    logic valid_q;
    logic [WIDTH-1:0] denominator_q;
    logic [END-1:0] quotient_q;
    logic [SIDE-1:0] side_q;

    // QUOTIENT BITS
    for (genvar j = BEGIN; j < END; j++) begin : g_bit
      logic [WIDTH:0] doubled;
      logic [WIDTH:0] difference;

      if (j == 0) begin : g_input
        assign remainder_in[j] = in_numerator;
        assign denominator_in[j] = in_denominator;
      end else if (j == BEGIN) begin : g_register
        assign remainder_in[j] = g_stage[s - 1].g_remainder.remainder_q;
        assign denominator_in[j] = g_stage[s - 1].denominator_q;
      end else begin : g_chain
        assign remainder_in[j] = remainder_out[j - 1];
        assign denominator_in[j] = denominator_in[j - 1];
      end

      assign doubled = {remainder_in[j], 1'b0};
      assign difference = doubled - {1'b0, denominator_in[j]};
      assign bit_out[QUOTIENT - 1 - j] = !difference[WIDTH];
      assign remainder_out[j] = difference[WIDTH] ? doubled[WIDTH-1:0] : difference[WIDTH-1:0];
    end

    // STAGE REGISTERS
    logic enable;
    logic stage_clk;

    if (s == 0) begin : g_first
      assign enable = in_valid;

      always_ff @(posedge stage_clk) begin
        quotient_q <= bit_out[QUOTIENT-1:QUOTIENT-END];
        side_q <= in_side;
      end
    end else begin : g_next
      assign enable = g_stage[s - 1].valid_q;

      always_ff @(posedge stage_clk) begin
        quotient_q <= {g_stage[s - 1].quotient_q, bit_out[QUOTIENT-1-BEGIN:QUOTIENT-END]};
        side_q <= g_stage[s - 1].side_q;
      end
    end

    assign stage_valid[s] = enable;

    zel_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(cg_test),
      .gclk       (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= enable;
      end
    end

    always_ff @(posedge stage_clk) begin
      denominator_q <= denominator_in[END - 1];
    end

    // The last remainder is never read.
    if (s < STAGES - 1) begin : g_remainder
      logic [WIDTH-1:0] remainder_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= remainder_out[END - 1];
      end
    end
  end

  assign out_valid = g_stage[STAGES - 1].valid_q;
  assign out_quotient = g_stage[STAGES - 1].quotient_q;
  assign out_denominator = g_stage[STAGES - 1].denominator_q;
  assign out_side = g_stage[STAGES - 1].side_q;

endmodule
