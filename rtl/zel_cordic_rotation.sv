// CORDIC rotation of the vector (3.5 / K, 0) by a recorded sequence of micro-rotation decisions.
module zel_cordic_rotation #(
  parameter int WIDTH = 17,
  parameter int FIRST = 5,
  parameter int STEPS = 1,
  parameter int DELAY = 0,
  localparam int STAGES = DELAY + 1 + (zel_solver_pkg::ITERATIONS - FIRST + STEPS - 1) / STEPS
) (
  input  logic clk,
  input  logic cg_test,
  input  logic [STAGES-1:0] stage_valid,
  input  logic [zel_solver_pkg::ITERATIONS-1:1] in_directions,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  import zel_solver_pkg::*;

  // The valid bits come from the pipeline beside this one, which has the same
  // number of stages. The first rotating stage takes FIRST iterations, because
  // they start from a constant vector and reduce to a small mux on the
  // decisions; so no register holds a constant bit.

  function automatic int stage_end(int stage);
    int last;
    last = FIRST + (stage - DELAY) * STEPS;
    return (last > ITERATIONS) ? ITERATIONS : last;
  endfunction

  function automatic int stage_begin(int stage);
    return (stage == DELAY) ? 0 : stage_end(stage - 1);
  endfunction

  logic signed [WIDTH-1:0] x_in [ITERATIONS];
  logic signed [WIDTH-1:0] y_in [ITERATIONS];
  logic signed [WIDTH-1:0] x_out [ITERATIONS];
  logic signed [WIDTH-1:0] y_out [ITERATIONS];
  logic [ITERATIONS-1:1] direction;   // the first turn is always counterclockwise

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;

    zel_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[s]),
      .test_enable(cg_test),
      .gclk       (stage_clk)
    );

    if (s < DELAY) begin : g_delay
      // DECISIONS WAITING
      logic [ITERATIONS-1:1] direction_q;

      if (s == 0) begin : g_first
        always_ff @(posedge stage_clk) begin
          direction_q <= in_directions;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk) begin
          direction_q <= g_stage[s - 1].g_delay.direction_q;
        end
      end
    end else begin : g_rotate
      localparam int BEGIN = stage_begin(s);
      localparam int END = stage_end(s);

      logic signed [WIDTH-1:0] x_q;
      logic signed [WIDTH-1:0] y_q;

      // DECISIONS OF THIS STAGE AND LATER ONES
      localparam int LOW = (BEGIN == 0) ? 1 : BEGIN;

      logic [ITERATIONS-1:1] pending;

      if (s == DELAY && DELAY == 0) begin : g_from_input
        assign pending[ITERATIONS-1:LOW] = in_directions[ITERATIONS-1:LOW];
      end else if (s == DELAY) begin : g_from_delay
        assign pending[ITERATIONS-1:LOW] = g_stage[s - 1].g_delay.direction_q[ITERATIONS-1:LOW];
      end else begin : g_from_stage
        assign pending[ITERATIONS-1:LOW] = g_stage[s - 1].g_rotate.g_left.direction_q[ITERATIONS-1:LOW];
      end

      assign direction[END-1:LOW] = pending[END-1:LOW];

      // MICRO-ROTATIONS
      for (genvar i = BEGIN; i < END; i++) begin : g_iteration
        if (i == 0) begin : g_start
          assign x_in[i] = WIDTH'(ROTATION_START);
          assign y_in[i] = '0;
        end else if (i == BEGIN) begin : g_register
          assign x_in[i] = g_stage[s - 1].g_rotate.x_q;
          assign y_in[i] = g_stage[s - 1].g_rotate.y_q;
        end else begin : g_chain
          assign x_in[i] = x_out[i - 1];
          assign y_in[i] = y_out[i - 1];
        end

        if (i == 0) begin : g_first_turn
          assign x_out[i] = x_in[i] - y_in[i];
          assign y_out[i] = y_in[i] + x_in[i];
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

          assign x_out[i] = direction[i] ? x_in[i] - y_floor - y_up : x_in[i] + y_floor + y_up;
          assign y_out[i] = direction[i] ? y_in[i] + x_floor + x_up : y_in[i] - x_floor - x_up;
        end
      end

      always_ff @(posedge stage_clk) begin
        x_q <= x_out[END - 1];
        y_q <= y_out[END - 1];
      end

      // Decisions still to come
      if (END < ITERATIONS) begin : g_left
        logic [ITERATIONS-1:0] direction_q;

        always_ff @(posedge stage_clk) begin
          direction_q[ITERATIONS-1:END] <= pending[ITERATIONS-1:END];
        end
      end
    end
  end

  assign out_x = g_stage[STAGES - 1].g_rotate.x_q;
  assign out_y = g_stage[STAGES - 1].g_rotate.y_q;

endmodule
