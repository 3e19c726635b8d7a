// Sobel gradient, non-maximum suppression, threshold and region of each slot.
module zel_gradient (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // FROM THE WINDOW
  input  logic shift_enable,
  input  logic [4:0][23:0] newest,
  input  zel_pkg::tag_t detect_tag,
  input  logic detect_suppress,

  // SHADOW REGISTERS
  input  logic [15:0] threshold,
  input  logic [10:0] x0,
  input  logic [10:0] x1,
  input  logic [10:0] y0,
  input  logic [10:0] y1,
  input  logic [9:0] step_min,

  // SLOT OUTPUTS
  output zel_pkg::tag_t tag,
  output logic cand_even,
  output logic cand_odd,
  output logic pick_odd,

  // STEP-HEIGHT FLOOR: the frame copy of step_min, for the contour writer
  output logic [9:0] frame_step_min
);

  import zel_pkg::*;

  localparam logic [1:0] HORIZONTAL = 2'd0;
  localparam logic [1:0] VERTICAL = 2'd1;
  localparam logic [1:0] SAME_SIGN = 2'd2;
  localparam logic [1:0] OPPOSITE = 2'd3;

  logic data_clk;

  zel_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (shift_enable),
    .test_enable(cg_test),
    .gclk       (data_clk)
  );

  // COLUMN SUMS AND DIFFERENCES
  // Rows 0 to 2 here are y-1 to y+1; index 0 is the even column of a pair.
  // Bit 0 of a difference c - a equals bit 0 of the sum a + 2 b + c, so the differences keep
  // bits 12 to 1 only; gy and gx, and |gy| and |gx|, share bit 0 in the same way.
  logic [2:0][1:0][13:0] sum_cur;
  logic [2:0][1:0][13:0] sum_prev;
  logic [2:0][1:0][12:0] diff_cur;
  logic [2:0][1:0][12:0] diff_prev;
  logic [2:0][1:0][12:0] diff_next;
  logic [2:0][1:0][12:1] diff_cur_upper;
  logic [2:0][1:0][12:1] diff_prev_upper;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int h = 0; h < 2; h++) begin
        diff_next[r][h] = {1'b0, newest[r+2][12*h +: 12]} - {1'b0, newest[r][12*h +: 12]};
        diff_cur[r][h] = {diff_cur_upper[r][h], sum_cur[r][h][0]};
        diff_prev[r][h] = {diff_prev_upper[r][h], sum_prev[r][h][0]};
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int h = 0; h < 2; h++) begin
        sum_cur[r][h] <= 14'(newest[r][12*h +: 12]) + {1'b0, newest[r+1][12*h +: 12], 1'b0} + 14'(newest[r+2][12*h +: 12]);
        diff_cur_upper[r][h] <= diff_next[r][h][12:1];
      end
    end
    sum_prev <= sum_cur;
    diff_prev_upper <= diff_cur_upper;
  end

  // GX AND GY
  // Column 0 is 2p-1 and column 1 is 2p, for the newest pair p.
  logic [2:0][1:0][14:0] gx;
  logic [2:0][1:0][14:0] gy;
  logic [2:0][1:0][14:0] gy_next;
  logic [2:0][1:0][14:1] gy_upper;

  function automatic logic [14:0] extend(input logic [12:0] value);
    return {{2{value[12]}}, value};
  endfunction

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      gy_next[r][0] = extend(diff_prev[r][0]) + (extend(diff_prev[r][1]) << 1) + extend(diff_cur[r][0]);
      gy_next[r][1] = extend(diff_prev[r][1]) + (extend(diff_cur[r][0]) << 1) + extend(diff_cur[r][1]);
      for (int c = 0; c < 2; c++) begin
        gy[r][c] = {gy_upper[r][c], gx[r][c][0]};
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 3; r++) begin
      gx[r][0] <= {1'b0, sum_cur[r][0]} - {1'b0, sum_prev[r][0]};
      gx[r][1] <= {1'b0, sum_cur[r][1]} - {1'b0, sum_prev[r][1]};
      for (int c = 0; c < 2; c++) begin
        gy_upper[r][c] <= gy_next[r][c][14:1];
      end
    end
  end

  // ABSOLUTE VALUES
  logic [2:0][1:0][13:0] abs_x;
  logic [2:0][1:0][13:0] abs_y;
  logic [2:0][1:0][13:0] abs_y_next;
  logic [2:0][1:0][13:1] abs_y_upper;
  logic [1:0] same_sign;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 2; c++) begin
        abs_y_next[r][c] = gy[r][c][14] ? 14'(-gy[r][c]) : gy[r][c][13:0];
        abs_y[r][c] = {abs_y_upper[r][c], abs_x[r][c][0]};
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 2; c++) begin
        abs_x[r][c] <= gx[r][c][14] ? 14'(-gx[r][c]) : gx[r][c][13:0];
        abs_y_upper[r][c] <= abs_y_next[r][c][13:1];
      end
    end
    for (int c = 0; c < 2; c++) begin
      same_sign[c] <= (gx[1][c][14] == gy[1][c][14]);
    end
  end

  // MAGNITUDES AND DIRECTIONS
  logic [2:0][1:0][14:0] magnitude_next;
  logic [1:0][1:0] direction_next;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 2; c++) begin
        magnitude_next[r][c] = {1'b0, abs_x[r][c]} + {1'b0, abs_y[r][c]};
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (({2'b0, abs_y[1][c], 2'b0} + {4'b0, abs_y[1][c]}) <= {3'b0, abs_x[1][c], 1'b0}) begin
        direction_next[c] = HORIZONTAL;
      end else if (({2'b0, abs_x[1][c], 2'b0} + {4'b0, abs_x[1][c]}) <= {3'b0, abs_y[1][c], 1'b0}) begin
        direction_next[c] = VERTICAL;
      end else if (same_sign[c]) begin
        direction_next[c] = SAME_SIGN;
      end else begin
        direction_next[c] = OPPOSITE;
      end
    end
  end

  // Columns 0 to 3 are 2k-1 to 2k+2 of slot k once this stage holds pair k+1.
  // |gx| and |gy| have the same bit 0, so a magnitude is even and its bit 0 is not kept.
  logic [2:0][3:0][14:0] magnitude;
  logic [2:0][3:0][14:1] magnitude_upper;
  logic [3:0][1:0] direction;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 4; c++) begin
        magnitude[r][c] = {magnitude_upper[r][c], 1'b0};
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int r = 0; r < 3; r++) begin
      magnitude_upper[r][0] <= magnitude_upper[r][2];
      magnitude_upper[r][1] <= magnitude_upper[r][3];
      magnitude_upper[r][2] <= magnitude_next[r][0][14:1];
      magnitude_upper[r][3] <= magnitude_next[r][1][14:1];
    end
    direction[0] <= direction[2];
    direction[1] <= direction[3];
    direction[2] <= direction_next[0];
    direction[3] <= direction_next[1];
  end

  // FRAME COPY OF THE REGISTERS
  logic [15:0] frame_threshold;
  logic [10:0] frame_x0;
  logic [10:0] frame_x1;
  logic [10:0] frame_y0;
  logic [10:0] frame_y1;

  // The copy is taken three clock edges after the port register samples pair 3 of the frame's row
  // 6, as the frame start leaves the slot sequencer. The shadow registers take new pending values
  // only at a frame-start word after a packet, and a packet that cuts the row takes at least two
  // words after the pair, so the shadow changes four edges after the pair at the earliest. The
  // step-height floor is copied with the others, because the contour writer judges the frame's
  // candidates later, when the next frame's start word can already have loaded the shadow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_threshold <= '0;
      frame_x0 <= '0;
      frame_x1 <= 11'd2047;
      frame_y0 <= '0;
      frame_y1 <= 11'd1535;
      frame_step_min <= '0;
    end else if (detect_tag.frame_start) begin
      frame_threshold <= threshold;
      frame_x0 <= x0;
      frame_x1 <= x1;
      frame_y0 <= y0;
      frame_y1 <= y1;
      frame_step_min <= step_min;
    end
  end

  // SUPPRESSION
  // Position 0 (even) is column 1 and position 1 (odd) is column 2.
  logic [1:0] survives;
  logic [1:0][14:0] centre;
  logic [1:0][14:0] first;
  logic [1:0][14:0] second;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (direction[p+1])
        HORIZONTAL: begin
          first[p] = magnitude[1][p];
          second[p] = magnitude[1][p+2];
        end
        VERTICAL: begin
          first[p] = magnitude[0][p+1];
          second[p] = magnitude[2][p+1];
        end
        SAME_SIGN: begin
          first[p] = magnitude[0][p];
          second[p] = magnitude[2][p+2];
        end
        default: begin
          first[p] = magnitude[0][p+2];
          second[p] = magnitude[2][p];
        end
      endcase
      centre[p] = magnitude[1][p+1];
      survives[p] = (centre[p] > first[p]) & (centre[p] >= second[p]) & ({1'b0, centre[p]} >= frame_threshold);
    end
  end

  // REGION OF INTEREST
  logic [12:0] x_even;
  logic [12:0] y_centre;
  logic row_inside;
  logic [1:0] in_region;

  assign x_even = {2'b0, detect_tag.k, 1'b0};
  assign y_centre = {2'b0, detect_tag.y};
  assign row_inside = (y_centre >= {2'b0, frame_y0} + 13'd3) & (y_centre + 13'd3 <= {2'b0, frame_y1});
  assign in_region[0] = (detect_tag.k >= 10'd2) & (x_even >= {2'b0, frame_x0} + 13'd3) & (x_even + 13'd3 <= {2'b0, frame_x1});
  assign in_region[1] = (detect_tag.k <= 10'd1021) & (x_even >= {2'b0, frame_x0} + 13'd2) & (x_even + 13'd4 <= {2'b0, frame_x1});

  // SLOT OUTPUTS
  logic [1:0] candidate;
  logic slot_open;

  assign slot_open = detect_tag.slot & !detect_suppress & row_inside;
  assign candidate = survives & in_region & {2{slot_open}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      cand_even <= 1'b0;
      cand_odd <= 1'b0;
      pick_odd <= 1'b0;
    end else begin
      tag <= detect_tag;
      cand_even <= candidate[0];
      cand_odd <= candidate[1];
      pick_odd <= candidate[1] & (!candidate[0] | (centre[1] > centre[0]));
    end
  end

endmodule
