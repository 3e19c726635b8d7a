// Edge angle, distance, step height and sub-pixel offset from the three moment sums.
module zel_edge_solver (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic signed [19:0] in_z11_re,
  input  logic signed [19:0] in_z11_im,
  input  logic signed [19:0] in_z20,
  output logic out_valid,
  output logic [11:0] angle,
  output logic [9:0] step,
  output logic signed [13:0] dx,
  output logic signed [13:0] dy
);

  import zel_solver_pkg::*;

  localparam int COMPONENT_BITS = 15;   // |Z11 re| and |Z11 im|, Q15.4 magnitude
  localparam int Z20_BITS = 16;         // |Z20|
  localparam int CORDIC_WIDTH = 20;
  localparam int MAGNITUDE_BITS = 19;   // m, units of 2**-7
  localparam int ROTATION_WIDTH = 17;   // 3.5 cos and 3.5 sin, Q3.14
  localparam int DISTANCE_BITS = 15;    // l, Q2.13
  localparam int SEGMENT_BITS = 6;
  localparam int INTERPOLATION_BITS = 7;
  localparam int GAIN_BITS = 19;        // step gain, U7.12
  localparam int SCALED_BITS = 16;      // m rounded to units of 2**-4
  localparam int VECTOR_FIRST = 3;
  localparam int VECTOR_STEPS = 2;
  localparam int DIVIDER_STEPS = 2;
  localparam int DIVIDER_STAGES = (QUOTIENT_BITS + DIVIDER_STEPS - 1) / DIVIDER_STEPS;
  localparam int ROTATION_FIRST = 5;
  localparam int ROTATION_STEPS = 2;
  localparam int ROTATION_DELAY = DIVIDER_STAGES - 1 - (ITERATIONS - ROTATION_FIRST + ROTATION_STEPS - 1) / ROTATION_STEPS;

  // FOLD TO THE FIRST QUADRANT
  logic fold_valid;
  logic fold_clk;
  logic [COMPONENT_BITS-1:0] fold_re;
  logic [COMPONENT_BITS-1:0] fold_im;
  logic [Z20_BITS-1:0] fold_z20;
  logic fold_re_negative;
  logic fold_im_negative;
  logic fold_z20_negative;
  logic signed [19:0] re_magnitude;
  logic signed [19:0] im_magnitude;
  logic signed [19:0] z20_magnitude;

  assign re_magnitude = in_z11_re[19] ? -in_z11_re : in_z11_re;
  assign im_magnitude = in_z11_im[19] ? -in_z11_im : in_z11_im;
  assign z20_magnitude = in_z20[19] ? -in_z20 : in_z20;

  zel_clock_gate u_gate_fold (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(cg_test),
    .gclk       (fold_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
    end
  end

  always_ff @(posedge fold_clk) begin
    fold_re <= re_magnitude[COMPONENT_BITS-1:0];
    fold_im <= im_magnitude[COMPONENT_BITS-1:0];
    fold_z20 <= z20_magnitude[Z20_BITS-1:0];
    fold_re_negative <= in_z11_re[19];
    fold_im_negative <= in_z11_im[19];
    fold_z20_negative <= in_z20[19];
  end

  // CORDIC VECTORING
  logic vector_valid;
  logic [CORDIC_WIDTH-2:0] vector_x;
  logic [ITERATIONS-1:1] vector_directions;
  logic [Z20_BITS-1:0] vector_z20;
  logic vector_re_negative;
  logic vector_im_negative;
  logic vector_z20_negative;

  zel_cordic_vectoring #(
    .WIDTH  (CORDIC_WIDTH),
    .IN_BITS(COMPONENT_BITS),
    .SIDE   (Z20_BITS + 3),
    .FIRST  (VECTOR_FIRST),
    .STEPS  (VECTOR_STEPS)
  ) u_vectoring (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (fold_valid),
    .in_x          (fold_re),
    .in_y          (fold_im),
    .in_side       ({fold_z20, fold_re_negative, fold_im_negative, fold_z20_negative}),
    .out_valid     (vector_valid),
    .out_x         (vector_x),
    .out_directions(vector_directions),
    .out_side      ({vector_z20, vector_re_negative, vector_im_negative, vector_z20_negative})
  );

  // GAIN COMPENSATION AND ANGLE
  // m = 1.5 |Z11| in the units of Z20, so that l = Z20 / m.
  logic [CORDIC_WIDTH-2+MAGNITUDE_FRACTION:0] magnitude_product;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  assign magnitude_product = (CORDIC_WIDTH - 1 + MAGNITUDE_FRACTION)'(vector_x) * (CORDIC_WIDTH - 1 + MAGNITUDE_FRACTION)'(MAGNITUDE_CONSTANT)
                             + (CORDIC_WIDTH - 1 + MAGNITUDE_FRACTION)'(1 << (MAGNITUDE_FRACTION - 1));
  assign magnitude = magnitude_product[MAGNITUDE_FRACTION+MAGNITUDE_BITS-1:MAGNITUDE_FRACTION];

  // The folded angle is the signed sum of the arctangents. Unfolding negates it
  // when exactly one component is negative and adds half a turn when Re Z11 is
  // negative; the rounding half of the 12-bit code rides in the same sum.
  logic mirror;
  logic [ANGLE_ACCUMULATOR-1:0] phase;

  assign mirror = vector_re_negative ^ vector_im_negative;

  always_comb begin
    phase = ANGLE_ACCUMULATOR'(1 << (ANGLE_ACCUMULATOR - 13));
    if (vector_re_negative) begin
      phase = phase + ANGLE_ACCUMULATOR'(1 << (ANGLE_ACCUMULATOR - 1));
    end
    if (mirror) begin
      phase = phase - ATAN[0][ANGLE_ACCUMULATOR-1:0];
    end else begin
      phase = phase + ATAN[0][ANGLE_ACCUMULATOR-1:0];
    end
    for (int i = 1; i < ITERATIONS; i++) begin
      if (vector_directions[i] ^ mirror) begin
        phase = phase + ATAN[i][ANGLE_ACCUMULATOR-1:0];
      end else begin
        phase = phase - ATAN[i][ANGLE_ACCUMULATOR-1:0];
      end
    end
  end

  logic gain_valid;
  logic gain_clk;
  logic [MAGNITUDE_BITS-1:0] gain_magnitude;
  logic [11:0] gain_angle;
  logic [ITERATIONS-1:1] gain_directions;
  logic [Z20_BITS-1:0] gain_z20;
  logic gain_re_negative;
  logic gain_im_negative;
  logic gain_z20_negative;

  zel_clock_gate u_gate_gain (
    .clk        (clk),
    .enable     (vector_valid),
    .test_enable(cg_test),
    .gclk       (gain_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= vector_valid;
    end
  end

  // A zero vector has no direction; its angle is 0.
  always_ff @(posedge gain_clk) begin
    gain_magnitude <= magnitude;
    gain_angle <= (vector_x == '0) ? 12'd0 : phase[ANGLE_ACCUMULATOR-1:ANGLE_ACCUMULATOR-12];
    gain_directions <= vector_directions;
    gain_z20 <= vector_z20;
    gain_re_negative <= vector_re_negative;
    gain_im_negative <= vector_im_negative;
    gain_z20_negative <= vector_z20_negative;
  end

  // EDGE DISTANCE AND ROTATION, SIDE BY SIDE
  logic [MAGNITUDE_BITS-1:0] numerator;
  logic clamp;
  logic zero;

  assign numerator = {gain_z20, GUARD'(0)};
  assign clamp = (numerator >= gain_magnitude);
  assign zero = (gain_magnitude == '0);

  logic [DIVIDER_STAGES-1:0] divider_stage_valid;
  logic divider_valid;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [MAGNITUDE_BITS-1:0] divisor;
  logic [11:0] divider_angle;
  logic divider_re_negative;
  logic divider_im_negative;
  logic divider_z20_negative;
  logic divider_clamp;
  logic divider_zero;

  zel_divider #(
    .WIDTH   (MAGNITUDE_BITS),
    .QUOTIENT(QUOTIENT_BITS),
    .SIDE    (17),
    .STEPS   (DIVIDER_STEPS)
  ) u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (cg_test),
    .in_valid       (gain_valid),
    .in_numerator   (numerator),
    .in_denominator (gain_magnitude),
    .in_side        ({gain_angle, gain_re_negative, gain_im_negative, gain_z20_negative, clamp, zero}),
    .stage_valid    (divider_stage_valid),
    .out_valid      (divider_valid),
    .out_quotient   (quotient),
    .out_denominator(divisor),
    .out_side       ({divider_angle, divider_re_negative, divider_im_negative, divider_z20_negative, divider_clamp, divider_zero})
  );

  logic signed [ROTATION_WIDTH-1:0] rotated_x;
  logic signed [ROTATION_WIDTH-1:0] rotated_y;

  zel_cordic_rotation #(
    .WIDTH(ROTATION_WIDTH),
    .FIRST(ROTATION_FIRST),
    .STEPS(ROTATION_STEPS),
    .DELAY(ROTATION_DELAY)
  ) u_rotation (
    .clk          (clk),
    .cg_test      (cg_test),
    .stage_valid  (divider_stage_valid),
    .in_directions(gain_directions),
    .out_x        (rotated_x),
    .out_y        (rotated_y)
  );

  // DISTANCE, ROUNDED AND SIGNED
  logic [DISTANCE_BITS-2:0] distance_magnitude;
  logic [DISTANCE_BITS-2:0] distance_limited;
  logic [QUOTIENT_BITS:0] quotient_rounded;
  logic [MAGNITUDE_BITS+1:0] scaled_rounded;

  assign quotient_rounded = {1'b0, quotient} + 1'b1;

  always_comb begin
    if (divider_zero) begin
      distance_magnitude = '0;
    end else if (divider_clamp) begin
      distance_magnitude = (DISTANCE_BITS - 1)'(1 << QUOTIENT_BITS - 1);
    end else begin
      distance_magnitude = quotient_rounded[QUOTIENT_BITS:1];
    end
  end

  assign distance_limited = (distance_magnitude > (DISTANCE_BITS - 1)'(STEP_DISTANCE_LIMIT))
                            ? (DISTANCE_BITS - 1)'(STEP_DISTANCE_LIMIT) : distance_magnitude;
  assign scaled_rounded = {2'b00, divisor} + (MAGNITUDE_BITS + 2)'(1 << (GUARD - 1));

  logic distance_valid;
  logic distance_clk;
  logic signed [DISTANCE_BITS-1:0] distance;
  logic [SEGMENT_BITS-1:0] segment;
  logic [INTERPOLATION_BITS-1:0] fraction;
  logic signed [ROTATION_WIDTH-1:0] cosine;
  logic signed [ROTATION_WIDTH-1:0] sine;
  logic [SCALED_BITS-1:0] scaled_magnitude;
  logic [11:0] distance_angle;

  zel_clock_gate u_gate_distance (
    .clk        (clk),
    .enable     (divider_valid),
    .test_enable(cg_test),
    .gclk       (distance_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= divider_valid;
    end
  end

  always_ff @(posedge distance_clk) begin
    distance <= divider_z20_negative ? -$signed({1'b0, distance_magnitude}) : $signed({1'b0, distance_magnitude});
    segment <= distance_limited[SEGMENT_BITS+INTERPOLATION_BITS-1:INTERPOLATION_BITS];
    fraction <= distance_limited[INTERPOLATION_BITS-1:0];
    cosine <= divider_re_negative ? -rotated_x : rotated_x;
    sine <= divider_im_negative ? -rotated_y : rotated_y;
    scaled_magnitude <= scaled_rounded[SCALED_BITS+GUARD-1:GUARD];
    distance_angle <= divider_angle;
  end

  // OFFSET PRODUCTS AND SLOPE
  localparam int OFFSET_PRODUCT_BITS = DISTANCE_BITS + ROTATION_WIDTH - 1;
  localparam int SLOPE_PRODUCT_BITS = 25;   // largest slope 189,211 times 127

  logic product_valid;
  logic product_clk;
  logic signed [OFFSET_PRODUCT_BITS-1:0] x_product;
  logic signed [OFFSET_PRODUCT_BITS-1:0] y_product;
  logic [SEGMENT_BITS-1:0] product_segment;
  logic [SLOPE_PRODUCT_BITS-1:0] slope_product;
  logic [SCALED_BITS-1:0] product_magnitude;
  logic [11:0] product_angle;

  zel_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (distance_valid),
    .test_enable(cg_test),
    .gclk       (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= distance_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    x_product <= OFFSET_PRODUCT_BITS'(distance) * OFFSET_PRODUCT_BITS'(cosine);
    y_product <= OFFSET_PRODUCT_BITS'(distance) * OFFSET_PRODUCT_BITS'(sine);
    product_segment <= segment;
    slope_product <= SLOPE_PRODUCT_BITS'(STEP_SLOPE[segment][GAIN_BITS-1:0]) * SLOPE_PRODUCT_BITS'(fraction);
    product_magnitude <= scaled_magnitude;
    product_angle <= distance_angle;
  end

  // OFFSETS ROUNDED AND CLAMPED, STEP GAIN FROM THE TABLE
  localparam int OFFSET_SHIFT = 13 + 14 - 10;

  logic signed [13:0] x_rounded;
  logic signed [13:0] y_rounded;
  logic [SLOPE_PRODUCT_BITS-1:0] slope_rounded;

  zel_round_shift #(.IN_WIDTH(OFFSET_PRODUCT_BITS), .OUT_WIDTH(14), .SHIFT(OFFSET_SHIFT)) u_round_x (
    .value (x_product),
    .result(x_rounded)
  );

  zel_round_shift #(.IN_WIDTH(OFFSET_PRODUCT_BITS), .OUT_WIDTH(14), .SHIFT(OFFSET_SHIFT)) u_round_y (
    .value (y_product),
    .result(y_rounded)
  );

  assign slope_rounded = slope_product + SLOPE_PRODUCT_BITS'(1 << (INTERPOLATION_BITS - 1));

  logic offset_valid;
  logic offset_clk;
  logic signed [13:0] offset_x;
  logic signed [13:0] offset_y;
  logic [GAIN_BITS-1:0] step_gain;
  logic [SCALED_BITS-1:0] offset_magnitude;
  logic [11:0] offset_angle;

  zel_clock_gate u_gate_offset (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(cg_test),
    .gclk       (offset_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= product_valid;
    end
  end

  always_ff @(posedge offset_clk) begin
    if (x_rounded > 14'(OFFSET_LIMIT)) begin
      offset_x <= 14'(OFFSET_LIMIT);
    end else if (x_rounded < -14'(OFFSET_LIMIT)) begin
      offset_x <= -14'(OFFSET_LIMIT);
    end else begin
      offset_x <= x_rounded;
    end
    if (y_rounded > 14'(OFFSET_LIMIT)) begin
      offset_y <= 14'(OFFSET_LIMIT);
    end else if (y_rounded < -14'(OFFSET_LIMIT)) begin
      offset_y <= -14'(OFFSET_LIMIT);
    end else begin
      offset_y <= y_rounded;
    end
    step_gain <= STEP_TABLE[product_segment][GAIN_BITS-1:0] + GAIN_BITS'(slope_rounded[SLOPE_PRODUCT_BITS-1:INTERPOLATION_BITS]);
    offset_magnitude <= product_magnitude;
    offset_angle <= product_angle;
  end

  // STEP PRODUCT
  localparam int STEP_PRODUCT_BITS = 34;    // m' below 41,368 times a factor of at most 294,615
  localparam int STEP_SHIFT = 4 + 12;

  logic step_valid;
  logic step_clk;
  logic [STEP_PRODUCT_BITS-1:0] step_product;
  logic signed [13:0] step_x;
  logic signed [13:0] step_y;
  logic [11:0] step_angle;

  zel_clock_gate u_gate_step (
    .clk        (clk),
    .enable     (offset_valid),
    .test_enable(cg_test),
    .gclk       (step_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= offset_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    step_product <= STEP_PRODUCT_BITS'(offset_magnitude) * STEP_PRODUCT_BITS'(step_gain);
    step_x <= offset_x;
    step_y <= offset_y;
    step_angle <= offset_angle;
  end

  // OUTPUTS, STEP ROUNDED AND SATURATED
  logic [STEP_PRODUCT_BITS-1:0] step_biased;
  logic [STEP_PRODUCT_BITS-STEP_SHIFT-1:0] step_rounded;

  assign step_biased = step_product + STEP_PRODUCT_BITS'(1 << (STEP_SHIFT - 1));
  assign step_rounded = step_biased[STEP_PRODUCT_BITS-1:STEP_SHIFT];

  logic out_clk;

  zel_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (step_valid),
    .test_enable(cg_test),
    .gclk       (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    step <= (step_rounded > (STEP_PRODUCT_BITS - STEP_SHIFT)'(1023)) ? 10'd1023 : step_rounded[9:0];
    angle <= step_angle;
    dx <= step_x;
    dy <= step_y;
  end

endmodule
