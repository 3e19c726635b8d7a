// Zernike moment sums of one 7 x 7 window, with mirrored pre-adds before constant multipliers.
module zel_moment_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  logic in_valid,
  input  logic [6:0][6:0][11:0] in_window,
  output logic out_valid,
  output logic signed [19:0] out_z11_re,
  output logic signed [19:0] out_z11_im,
  output logic signed [19:0] out_z20
);

  import zel_masks_pkg::*;

  localparam int DIFFERENCE_BITS = 14;   // up to two mirrored pairs, +-2 x 4095
  localparam int ORBIT_BITS = 15;        // up to eight pixels
  localparam int SUM_BITS = 27;          // exact sums in units of 2**-14
  localparam int GROUPS = 3;

  // Bits of a partial sum: its bounds from the coefficients of its classes and the range of each
  // class register (a Z11 class of the centre row 13 bits signed, else 14; a Z20 class of one,
  // four or eight pixels 12, 14 or 15 bits unsigned).
  function automatic int partial_bits(input bit second_order, input int group);
    int low;
    int high;
    int bits;
    low = 0;
    high = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        int coefficient;
        int value_low;
        int value_high;
        coefficient = 0;
        value_low = 0;
        value_high = 0;
        if (!second_order && Z11[a][b] != 0 && int'(Z11_GROUP[a][b]) == group) begin
          coefficient = int'(Z11[a][b]);
          value_high = (b == 0) ? 4095 : 8191;
          value_low = -value_high - 1;
        end
        if (second_order && a <= b && Z20[a][b] != 0 && int'(Z20_GROUP[a][b]) == group) begin
          coefficient = int'(Z20[a][b]);
          value_high = (b == 0) ? 4095 : ((a == 0 || a == b) ? 16383 : 32767);
        end
        if (coefficient < 0) begin
          low = low + coefficient * value_high;
          high = high + coefficient * value_low;
        end else begin
          low = low + coefficient * value_low;
          high = high + coefficient * value_high;
        end
      end
    end
    bits = SUM_BITS;
    for (int w = SUM_BITS; w > 1; w--) begin
      if (low >= -(1 << (w - 1)) && high < (1 << (w - 1))) begin
        bits = w;
      end
    end
    return bits;
  endfunction

  // VALID CHAIN
  logic valid_pre;
  logic valid_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pre <= 1'b0;
      valid_group <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_pre <= in_valid;
      valid_group <= valid_pre;
      out_valid <= valid_group;
    end
  end

  logic clk_pre;
  logic clk_group;
  logic clk_out;

  zel_clock_gate u_gate_pre (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(cg_test),
    .gclk       (clk_pre)
  );

  zel_clock_gate u_gate_group (
    .clk        (clk),
    .enable     (valid_pre),
    .test_enable(cg_test),
    .gclk       (clk_group)
  );

  zel_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (valid_group),
    .test_enable(cg_test),
    .gclk       (clk_out)
  );

  // PRE-ADDS
  // Classes are indexed [a][b] by the offsets of their first-quadrant member.
  // Re Z11 takes column differences summed over the mirrored rows, Im Z11 the
  // transpose, and Z20 the sum of every pixel in the class.
  logic signed [DIFFERENCE_BITS-1:0] re_difference [4][4];
  logic signed [DIFFERENCE_BITS-1:0] im_difference [4][4];
  logic [ORBIT_BITS-1:0] z20_orbit [4][4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        re_difference[a][b] = '0;
        im_difference[a][b] = '0;
        z20_orbit[a][b] = '0;
      end
    end
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 7; column++) begin
        logic signed [DIFFERENCE_BITS-1:0] pixel;
        int horizontal;
        int vertical;
        pixel = $signed({2'b00, in_window[row][column]});
        horizontal = (column >= 3) ? column - 3 : 3 - column;
        vertical = (row >= 3) ? row - 3 : 3 - row;
        if (column > 3) begin
          re_difference[horizontal][vertical] = re_difference[horizontal][vertical] + pixel;
        end
        if (column < 3) begin
          re_difference[horizontal][vertical] = re_difference[horizontal][vertical] - pixel;
        end
        if (row > 3) begin
          im_difference[vertical][horizontal] = im_difference[vertical][horizontal] + pixel;
        end
        if (row < 3) begin
          im_difference[vertical][horizontal] = im_difference[vertical][horizontal] - pixel;
        end
        if (horizontal <= vertical) begin
          z20_orbit[horizontal][vertical] = z20_orbit[horizontal][vertical] + ORBIT_BITS'(in_window[row][column]);
        end else begin
          z20_orbit[vertical][horizontal] = z20_orbit[vertical][horizontal] + ORBIT_BITS'(in_window[row][column]);
        end
      end
    end
  end

  // CLASS REGISTERS AND CONSTANT PRODUCTS
  // Only classes with a non-zero coefficient are registered, each at the width
  // of its own range: a Z11 class in the centre row holds one difference, a
  // Z20 class one, four or eight pixels.
  // Bit 0 of a class register is the parity of the class's pixels. The Im class (a, b) holds the
  // pixels of the Re class (b, a), and the Z20 class (a, a) those of the Re class (a, a), so these
  // take bit 0 from the Re class register.
  logic signed [SUM_BITS-1:0] re_product [4][4];
  logic signed [SUM_BITS-1:0] im_product [4][4];
  logic signed [SUM_BITS-1:0] z20_product [4][4];
  logic re_parity [4][4];

  for (genvar a = 0; a < 4; a++) begin : g_a
    for (genvar b = 0; b < 4; b++) begin : g_b
      if (Z11_USED[4 * a + b]) begin : g_z11
        localparam int BITS = (b == 0) ? DIFFERENCE_BITS - 1 : DIFFERENCE_BITS;

        logic signed [BITS-1:0] re_q;
        logic signed [BITS-1:0] im_value;

        always_ff @(posedge clk_pre) begin
          re_q <= re_difference[a][b][BITS-1:0];
        end

        assign re_parity[a][b] = re_q[0];

        if (a > 0 && b > 0 && Z11_USED[4 * b + a]) begin : g_im_shared
          logic [BITS-1:1] im_q;

          always_ff @(posedge clk_pre) begin
            im_q <= im_difference[a][b][BITS-1:1];
          end

          assign im_value = {im_q, re_parity[b][a]};
        end else begin : g_im
          logic signed [BITS-1:0] im_q;

          always_ff @(posedge clk_pre) begin
            im_q <= im_difference[a][b][BITS-1:0];
          end

          assign im_value = im_q;
        end

        assign re_product[a][b] = SUM_BITS'(Z11[a][b]) * SUM_BITS'(re_q);
        assign im_product[a][b] = SUM_BITS'(Z11[a][b]) * SUM_BITS'(im_value);
      end

      if (Z20_USED[4 * a + b]) begin : g_z20
        localparam int MEMBERS = (b == 0) ? 1 : ((a == 0 || a == b) ? 4 : 8);
        localparam int BITS = (MEMBERS == 1) ? ORBIT_BITS - 3 : ((MEMBERS == 4) ? ORBIT_BITS - 1 : ORBIT_BITS);

        logic [BITS-1:0] orbit_value;

        if (a > 0 && a == b && Z11_USED[4 * a + b]) begin : g_orbit_shared
          logic [BITS-1:1] orbit_q;

          always_ff @(posedge clk_pre) begin
            orbit_q <= z20_orbit[a][b][BITS-1:1];
          end

          assign orbit_value = {orbit_q, re_parity[a][b]};
        end else begin : g_orbit
          logic [BITS-1:0] orbit_q;

          always_ff @(posedge clk_pre) begin
            orbit_q <= z20_orbit[a][b][BITS-1:0];
          end

          assign orbit_value = orbit_q;
        end

        assign z20_product[a][b] = SUM_BITS'(Z20[a][b]) * $signed(SUM_BITS'(orbit_value));
      end
    end
  end

  // PARTIAL SUMS
  // Each class's product goes to the partial sum that the package names.
  logic signed [SUM_BITS-1:0] re_partial [GROUPS];
  logic signed [SUM_BITS-1:0] im_partial [GROUPS];
  logic signed [SUM_BITS-1:0] z20_partial [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      re_partial[g] = '0;
      im_partial[g] = '0;
      z20_partial[g] = '0;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          if (Z11[a][b] != 0 && int'(Z11_GROUP[a][b]) == g) begin
            re_partial[g] = re_partial[g] + re_product[a][b];
            im_partial[g] = im_partial[g] + im_product[a][b];
          end
          if (a <= b && Z20[a][b] != 0 && int'(Z20_GROUP[a][b]) == g) begin
            z20_partial[g] = z20_partial[g] + z20_product[a][b];
          end
        end
      end
    end
  end

  // Each partial sum is registered at the width of its bounds.
  logic signed [SUM_BITS-1:0] re_group [GROUPS];
  logic signed [SUM_BITS-1:0] im_group [GROUPS];
  logic signed [SUM_BITS-1:0] z20_group [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int Z11_BITS = partial_bits(1'b0, g);
    localparam int Z20_BITS = partial_bits(1'b1, g);

    logic signed [Z11_BITS-1:0] re_q;
    logic signed [Z11_BITS-1:0] im_q;
    logic signed [Z20_BITS-1:0] z20_q;

    always_ff @(posedge clk_group) begin
      re_q <= re_partial[g][Z11_BITS-1:0];
      im_q <= im_partial[g][Z11_BITS-1:0];
      z20_q <= z20_partial[g][Z20_BITS-1:0];
    end

    assign re_group[g] = SUM_BITS'(re_q);
    assign im_group[g] = SUM_BITS'(im_q);
    assign z20_group[g] = SUM_BITS'(z20_q);
  end

  // FINAL SUMS, ROUNDED TO Q16.4
  logic signed [SUM_BITS-1:0] re_total;
  logic signed [SUM_BITS-1:0] im_total;
  logic signed [SUM_BITS-1:0] z20_total;

  assign re_total = re_group[0] + re_group[1] + re_group[2];
  assign im_total = im_group[0] + im_group[1] + im_group[2];
  assign z20_total = z20_group[0] + z20_group[1] + z20_group[2];

  logic signed [19:0] re_rounded;
  logic signed [19:0] im_rounded;
  logic signed [19:0] z20_rounded;

  zel_round_shift #(.IN_WIDTH(SUM_BITS), .OUT_WIDTH(20), .SHIFT(COEFFICIENT_FRACTION - 4)) u_round_re (
    .value (re_total),
    .result(re_rounded)
  );

  zel_round_shift #(.IN_WIDTH(SUM_BITS), .OUT_WIDTH(20), .SHIFT(COEFFICIENT_FRACTION - 4)) u_round_im (
    .value (im_total),
    .result(im_rounded)
  );

  zel_round_shift #(.IN_WIDTH(SUM_BITS), .OUT_WIDTH(20), .SHIFT(COEFFICIENT_FRACTION - 4)) u_round_z20 (
    .value (z20_total),
    .result(z20_rounded)
  );

  always_ff @(posedge clk_out) begin
    out_z11_re <= re_rounded;
    out_z11_im <= im_rounded;
    out_z20 <= z20_rounded;
  end

endmodule
