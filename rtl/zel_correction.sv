// Bilinear grid correction of one lane's sub-pixel positions.
module zel_correction (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic [10:0] in_x,
  input  logic [10:0] in_y,
  input  logic [11:0] in_angle,
  input  logic [9:0] in_step,
  input  logic [13:0] in_dx,
  input  logic [13:0] in_dy,
  input  logic [4:0] row_base,
  input  logic [2:0][4:0][31:0] window,
  output logic out_valid,
  output logic [16:0] out_x,
  output logic [16:0] out_y,
  output logic [11:0] out_angle,
  output logic [9:0] out_step
);

  localparam int LAST_CELL_COLUMN = 31;
  localparam int LAST_CELL_ROW = 23;
  localparam logic [16:0] X_LIMIT = 17'd65535;
  localparam logic [16:0] Y_LIMIT = 17'd49151;

  // One-hot window column of a node column, which sits in column mod 5
  function automatic logic [4:0] window_column(input logic [4:0] column);
    logic [4:0] hot;
    hot = '0;
    for (int i = 0; i < 32; i++) begin
      if (column == 5'(i)) begin
        hot = 5'(1 << (i % 5));
      end
    end
    return hot;
  endfunction

  // Cell clamp
  function automatic logic [4:0] clamp_cell(input logic signed [6:0] index, input logic [4:0] last);
    logic [4:0] result;
    if (index < 0) begin
      result = '0;
    end else if (index > signed'({2'b00, last})) begin
      result = last;
    end else begin
      result = index[4:0];
    end
    return result;
  endfunction

  // Rounding carry of a right shift, to nearest with ties away from zero
  function automatic logic round_carry(input logic sign, input logic half, input logic rest);
    return half & (~sign | rest);
  endfunction

  // STAGE VALIDS
  logic [8:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_valid};
    end
  end

  assign out_valid = valid[8];

  // STAGE CLOCK GATES
  logic [8:1] stage_clk;

  zel_clock_gate u_gate_1 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(cg_test),
    .gclk       (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 8; stage++) begin : g_gate
    zel_clock_gate u_gate (
      .clk        (clk),
      .enable     (valid[stage-1]),
      .test_enable(cg_test),
      .gclk       (stage_clk[stage])
    );
  end

  // STAGE 1: POSITION, CELL, WEIGHTS AND NODE SELECTS
  logic signed [22:0] xs;
  logic signed [22:0] ys;
  logic [4:0] cell_x;
  logic [4:0] cell_y;
  logic [4:0] column_left;
  logic [4:0] column_right;
  logic row_upper;
  logic [2:0] row_low;
  logic [2:0] row_high;

  assign xs = signed'({2'b00, in_x, 10'd0}) + 23'(signed'(in_dx));
  assign ys = signed'({2'b00, in_y, 10'd0}) + 23'(signed'(in_dy));
  assign cell_x = clamp_cell(xs[22:16], 5'(LAST_CELL_COLUMN));
  assign cell_y = clamp_cell(ys[22:16], 5'(LAST_CELL_ROW));
  assign column_left = window_column(cell_x);
  assign column_right = {column_left[3:0], column_left[4]};
  assign row_upper = cell_y != row_base;
  assign row_low = row_upper ? 3'b010 : 3'b001;
  assign row_high = row_upper ? 3'b100 : 3'b010;

  // The weight u is xs less the start of the clamped cell. For any 11-bit x and 14-bit dx, xs
  // lies in [-2^13, 2^21 + 2^16), so u is {xs[22], xs[21], xs[15:0]} and is taken from xs in
  // stage 2. The low 16 bits of ys are those of v, so each stage keeps only ys[22:16] beside v.
  // The low nodes lie in window rows 0 and 1, and the high nodes in rows 1 and 2.
  logic signed [22:0] s1_xs;
  logic [22:16] s1_ys_upper;
  logic signed [17:0] s1_v;
  logic [1:0][4:0] s1_select_00;
  logic [1:0][4:0] s1_select_10;
  logic [2:1][4:0] s1_select_01;
  logic [2:1][4:0] s1_select_11;
  logic [11:0] s1_angle;
  logic [9:0] s1_step;

  always_ff @(posedge stage_clk[1]) begin
    s1_xs <= xs;
    s1_ys_upper <= ys[22:16];
    s1_v <= {ys[17:16] - cell_y[1:0], ys[15:0]};
    for (int row = 0; row < 2; row++) begin
      s1_select_00[row] <= row_low[row] ? column_left : '0;
      s1_select_10[row] <= row_low[row] ? column_right : '0;
    end
    for (int row = 1; row < 3; row++) begin
      s1_select_01[row] <= row_high[row] ? column_left : '0;
      s1_select_11[row] <= row_high[row] ? column_right : '0;
    end
    s1_angle <= in_angle;
    s1_step <= in_step;
  end

  // STAGE 2: NODE SELECTION AND DIFFERENCES
  // Axis 0 is the x offset, in the low half of a node word, and axis 1 the y offset.
  logic [31:0] node_00;
  logic [31:0] node_10;
  logic [31:0] node_01;
  logic [31:0] node_11;

  always_comb begin
    node_00 = '0;
    node_10 = '0;
    node_01 = '0;
    node_11 = '0;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 5; column++) begin
        node_00 = node_00 | ({32{s1_select_00[row][column]}} & window[row][column]);
        node_10 = node_10 | ({32{s1_select_10[row][column]}} & window[row][column]);
      end
    end
    for (int row = 1; row < 3; row++) begin
      for (int column = 0; column < 5; column++) begin
        node_01 = node_01 | ({32{s1_select_01[row][column]}} & window[row][column]);
        node_11 = node_11 | ({32{s1_select_11[row][column]}} & window[row][column]);
      end
    end
  end

  logic signed [22:0] s2_xs;
  logic [22:16] s2_ys_upper;
  logic signed [17:0] s2_u;
  logic signed [17:0] s2_v;
  logic signed [15:0] s2_low [2];
  logic signed [15:0] s2_high [2];
  logic signed [16:0] s2_low_step [2];
  logic signed [16:0] s2_high_step [2];
  logic [11:0] s2_angle;
  logic [9:0] s2_step;

  always_ff @(posedge stage_clk[2]) begin
    s2_xs <= s1_xs;
    s2_ys_upper <= s1_ys_upper;
    s2_v <= s1_v;
    for (int axis = 0; axis < 2; axis++) begin
      s2_low[axis] <= node_00[16*axis+:16];
      s2_high[axis] <= node_01[16*axis+:16];
      s2_low_step[axis] <= 17'(signed'(node_10[16*axis+:16])) - 17'(signed'(node_00[16*axis+:16]));
      s2_high_step[axis] <= 17'(signed'(node_11[16*axis+:16])) - 17'(signed'(node_01[16*axis+:16]));
    end
    s2_angle <= s1_angle;
    s2_step <= s1_step;
  end

  // STAGE 3: PARTIAL PRODUCTS ALONG X
  // Each weight is split at bit 8, so that a product takes two stages.
  logic signed [9:0] u_upper;
  logic signed [8:0] u_lower;

  assign s2_u = {s2_xs[22:21], s2_xs[15:0]};

  assign u_upper = s2_u[17:8];
  assign u_lower = signed'({1'b0, s2_u[7:0]});

  logic signed [22:0] s3_xs;
  logic [22:16] s3_ys_upper;
  logic signed [17:0] s3_v;
  logic signed [15:0] s3_low [2];
  logic signed [15:0] s3_high [2];
  logic signed [26:0] s3_low_upper [2];
  // A lower product, at most 255 times a 17-bit step, takes 25 bits.
  logic signed [24:0] s3_low_lower [2];
  logic signed [26:0] s3_high_upper [2];
  logic signed [24:0] s3_high_lower [2];
  logic s3_low_negative [2];
  logic s3_high_negative [2];
  logic [11:0] s3_angle;
  logic [9:0] s3_step;

  always_ff @(posedge stage_clk[3]) begin
    s3_xs <= s2_xs;
    s3_ys_upper <= s2_ys_upper;
    s3_v <= s2_v;
    for (int axis = 0; axis < 2; axis++) begin
      s3_low[axis] <= s2_low[axis];
      s3_high[axis] <= s2_high[axis];
      s3_low_upper[axis] <= u_upper * s2_low_step[axis];
      s3_low_lower[axis] <= u_lower * s2_low_step[axis];
      s3_high_upper[axis] <= u_upper * s2_high_step[axis];
      s3_high_lower[axis] <= u_lower * s2_high_step[axis];
      s3_low_negative[axis] <= s2_u[17] ^ s2_low_step[axis][16];
      s3_high_negative[axis] <= s2_u[17] ^ s2_high_step[axis][16];
    end
    s3_angle <= s2_angle;
    s3_step <= s2_step;
  end

  // STAGE 4: EDGE VALUES A AND B IN Q.12
  // The rounding constant and the node join the partial products in one sum. A zero product may
  // take either constant, since both round to zero.
  logic signed [19:0] edge_low [2];
  logic signed [19:0] edge_high [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_edge
    logic [33:0] low_sum;
    logic [33:0] high_sum;

    assign low_sum = 34'(signed'({s3_low_upper[axis], 8'd0})) + 34'(s3_low_lower[axis]) + 34'(signed'({s3_low[axis], 16'd0})) + 34'(13'h1fff) + 34'(!s3_low_negative[axis]);
    assign high_sum = 34'(signed'({s3_high_upper[axis], 8'd0})) + 34'(s3_high_lower[axis]) + 34'(signed'({s3_high[axis], 16'd0})) + 34'(13'h1fff) + 34'(!s3_high_negative[axis]);
    assign edge_low[axis] = 20'(low_sum >> 14);
    assign edge_high[axis] = 20'(high_sum >> 14);
  end

  logic signed [22:0] s4_xs;
  logic [22:16] s4_ys_upper;
  logic signed [17:0] s4_v;
  logic signed [19:0] s4_low [2];
  logic signed [19:0] s4_high [2];
  logic [11:0] s4_angle;
  logic [9:0] s4_step;

  always_ff @(posedge stage_clk[4]) begin
    s4_xs <= s3_xs;
    s4_ys_upper <= s3_ys_upper;
    s4_v <= s3_v;
    for (int axis = 0; axis < 2; axis++) begin
      s4_low[axis] <= edge_low[axis];
      s4_high[axis] <= edge_high[axis];
    end
    s4_angle <= s3_angle;
    s4_step <= s3_step;
  end

  // STAGE 5: SPAN B - A AND UNCORRECTED BASE
  logic signed [17:0] s5_v;
  logic signed [20:0] s5_span [2];
  logic signed [25:0] s5_base [2];
  logic [11:0] s5_angle;
  logic [9:0] s5_step;

  always_ff @(posedge stage_clk[5]) begin
    s5_v <= s4_v;
    for (int axis = 0; axis < 2; axis++) begin
      s5_span[axis] <= 21'(s4_high[axis]) - 21'(s4_low[axis]);
    end
    s5_base[0] <= 26'(signed'({s4_xs, 2'b00})) + 26'(s4_low[0]);
    s5_base[1] <= 26'(signed'({s4_ys_upper, s4_v[15:0], 2'b00})) + 26'(s4_low[1]);
    s5_angle <= s4_angle;
    s5_step <= s4_step;
  end

  // STAGE 6: PARTIAL PRODUCTS ALONG Y
  logic signed [9:0] v_upper;
  logic signed [8:0] v_lower;

  assign v_upper = s5_v[17:8];
  assign v_lower = signed'({1'b0, s5_v[7:0]});

  logic signed [30:0] s6_upper [2];
  // A lower product, at most 255 times a 21-bit span, takes 29 bits.
  logic signed [28:0] s6_lower [2];
  logic s6_negative [2];
  logic signed [25:0] s6_base [2];
  logic [11:0] s6_angle;
  logic [9:0] s6_step;

  always_ff @(posedge stage_clk[6]) begin
    for (int axis = 0; axis < 2; axis++) begin
      s6_upper[axis] <= v_upper * s5_span[axis];
      s6_lower[axis] <= v_lower * s5_span[axis];
      s6_negative[axis] <= s5_v[17] ^ s5_span[axis][20];
      s6_base[axis] <= s5_base[axis];
    end
    s6_angle <= s5_angle;
    s6_step <= s5_step;
  end

  // STAGE 7: CORRECTED POSITION IN Q.12
  logic signed [25:0] corrected [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_corrected
    logic [41:0] sum;

    assign sum = 42'(signed'({s6_upper[axis], 8'd0})) + 42'(s6_lower[axis]) + 42'(signed'({s6_base[axis], 16'd0})) + 42'(15'h7fff) + 42'(!s6_negative[axis]);
    assign corrected[axis] = 26'(sum >> 16);
  end

  logic signed [25:0] s7_corrected [2];
  logic [11:0] s7_angle;
  logic [9:0] s7_step;

  always_ff @(posedge stage_clk[7]) begin
    s7_corrected[0] <= corrected[0];
    s7_corrected[1] <= corrected[1];
    s7_angle <= s6_angle;
    s7_step <= s6_step;
  end

  // STAGE 8: ROUNDING TO U12.5 AND SATURATION
  logic [16:0] position [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_position
    logic position_carry;
    logic signed [19:0] rounded;
    logic [16:0] limit;

    assign position_carry = round_carry(s7_corrected[axis][25], s7_corrected[axis][6], |s7_corrected[axis][5:0]);
    assign rounded = 20'(signed'(s7_corrected[axis][25:7])) + signed'({19'd0, position_carry});
    assign limit = (axis == 0) ? X_LIMIT : Y_LIMIT;

    always_comb begin
      if (rounded < 0) begin
        position[axis] = '0;
      end else if (rounded > signed'({3'b000, limit})) begin
        position[axis] = limit;
      end else begin
        position[axis] = rounded[16:0];
      end
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    out_x <= position[0];
    out_y <= position[1];
    out_angle <= s7_angle;
    out_step <= s7_step;
  end

endmodule
