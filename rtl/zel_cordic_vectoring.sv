// CORDIC vectoring of a first-quadrant vector, one micro-rotation decision per iteration.
module zel_cordic_vectoring #(
  parameter int WIDTH = 20,
  parameter int IN_BITS = 15,
  parameter int SIDE = 1,
  parameter int FIRST = 3,
  parameter int STEPS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic [IN_BITS-1:0] in_x,
  input  logic [IN_BITS-1:0] in_y,
  input  logic [SIDE-1:0] in_side,
  output logic out_valid,
  output logic [WIDTH-2:0] out_x,
  output logic [zel_solver_pkg::ITERATIONS-1:1] out_directions,
  output logic [SIDE-1:0] out_side
);

  import zel_solver_pkg::*;

  // The first stage takes FIRST iterations; while the guard bits are still zero
  // they are short, and no register of a constant bit is left behind.
  localparam int STAGES = 1 + (ITERATIONS - FIRST + STEPS - 1) / STEPS;

  function automatic int stage_end(int stage);
    int last;
    last = FIRST + stage * STEPS;
    return (last > ITERATIONS) ? ITERATIONS : last;
  endfunction

  function automatic int stage_begin(int stage);
    return (stage == 0) ? 0 : stage_end(stage - 1);
  endfunction

  // After n >= 3 iterations on 15-bit inputs with three guard bits, |y| < 2^(21 - n) and
  // |y| < 2^17 (checked for every pair of inputs), so a stage keeps y at the bits of that bound.
  function automatic int y_bits(int last);
    int bits;
    bits = IN_BITS + GUARD + 4 - last;
    if (bits > IN_BITS + GUARD) begin
      bits = IN_BITS + GUARD;
    end
    return (IN_BITS == 15 && GUARD == 3 && FIRST >= 3) ? bits : WIDTH;
  endfunction

  // MICRO-ROTATIONS
  logic signed [WIDTH-1:0] x_in [ITERATIONS];
  logic signed [WIDTH-1:0] y_in [ITERATIONS];
  logic signed [WIDTH-1:0] x_out [ITERATIONS];
  logic signed [WIDTH-1:0] y_out [ITERATIONS];
  logic [ITERATIONS-1:1] direction;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BEGIN = stage_begin(s);
    localparam int END = stage_end(s);

    logic valid_q;
    logic [WIDTH-2:0] x_q;          // never negative after the first iteration
    logic [END-1:1] direction_q;
    logic [SIDE-1:0] side_q;

    for (genvar i = BEGIN; i < END; i++) begin : g_iteration
      if (i == 0) begin : g_input
        assign x_in[i] = $signed({{(WIDTH - IN_BITS - GUARD){1'b0}}, in_x, {GUARD{1'b0}}});
        assign y_in[i] = $signed({{(WIDTH - IN_BITS - GUARD){1'b0}}, in_y, {GUARD{1'b0}}});
      end else if (i == BEGIN) begin : g_register
        assign x_in[i] = $signed({1'b0, g_stage[s - 1].x_q});
        assign y_in[i] = g_stage[s - 1].g_y.y_q;
      end else begin : g_chain
        assign x_in[i] = x_out[i - 1];
        assign y_in[i] = y_out[i - 1];
      end

      if (i == 0) begin : g_first_turn
        // y starts in the first quadrant, so the first turn is always clockwise.
        assign x_out[i] = x_in[i] + y_in[i];
        assign y_out[i] = y_in[i] - x_in[i];
      end else begin : g_turn
        // The rounding of each shift enters its adder as a carry.
        logic signed [WIDTH-1:0] x_floor;
        logic signed [WIDTH-1:0] y_floor;
        logic [WIDTH-1:0] x_up;
        logic [WIDTH-1:0] y_up;

        assign x_floor = x_in[i] >>> i;
        assign y_floor = y_in[i] >>> i;

        if (i == 1) begin : g_half
          assign x_up = {{(WIDTH - 1){1'b0}}, x_in[i][0] & !x_in[i][WIDTH-1]};
          assign y_up = {{(WIDTH - 1){1'b0}}, y_in[i][0] & !y_in[i][WIDTH-1]};
        end else begin : g_sticky
          assign x_up = {{(WIDTH - 1){1'b0}}, x_in[i][i-1] & (!x_in[i][WIDTH-1] | (|x_in[i][i-2:0]))};
          assign y_up = {{(WIDTH - 1){1'b0}}, y_in[i][i-1] & (!y_in[i][WIDTH-1] | (|y_in[i][i-2:0]))};
        end

        // Turn clockwise while y is not negative.
        assign direction[i] = !y_in[i][WIDTH-1];
        assign x_out[i] = direction[i] ? x_in[i] + y_floor + y_up : x_in[i] - y_floor - y_up;
        assign y_out[i] = direction[i] ? y_in[i] - x_floor - x_up : y_in[i] + x_floor + x_up;
      end
    end

    // Clock gate of the stage, opened by the valid entering it
    logic enable;
    logic stage_clk;

    if (s == 0) begin : g_first
      assign enable = in_valid;

      always_ff @(posedge stage_clk) begin
        direction_q <= direction[END-1:1];
        side_q <= in_side;
      end
    end else begin : g_next
      assign enable = g_stage[s - 1].valid_q;

      always_ff @(posedge stage_clk) begin
        direction_q <= {direction[END-1:BEGIN], g_stage[s - 1].direction_q};
        side_q <= g_stage[s - 1].side_q;
      end
    end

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

    // After three iterations on inputs with at least three guard bits, bit 0 of x equals bit 0
    // of y, so the first stage takes bit 0 of x from y.
    localparam bit SHORT = (s == 0) && (FIRST == 3) && (GUARD >= 3) && (STAGES > 1);

    // The last y is never read.
    if (s < STAGES - 1) begin : g_y
      localparam int Y_BITS = y_bits(END);

      logic signed [WIDTH-1:0] y_q;
      logic signed [Y_BITS-1:0] y_kept;

      always_ff @(posedge stage_clk) begin
        y_kept <= y_out[END - 1][Y_BITS-1:0];
      end

      assign y_q = WIDTH'(y_kept);
    end

    if (SHORT) begin : g_x_short
      logic [WIDTH-2:1] x_upper;

      always_ff @(posedge stage_clk) begin
        x_upper <= x_out[END - 1][WIDTH-2:1];
      end

      assign x_q = {x_upper, g_y.y_q[0]};
    end else begin : g_x
      always_ff @(posedge stage_clk) begin
        x_q <= x_out[END - 1][WIDTH-2:0];
      end
    end
  end

  assign out_valid = g_stage[STAGES - 1].valid_q;
  assign out_x = g_stage[STAGES - 1].x_q;
  assign out_directions = g_stage[STAGES - 1].direction_q;
  assign out_side = g_stage[STAGES - 1].side_q;

endmodule
