// Slot tag delays to the correction and to the contour writer, rebuilt from frame markers and slot counters.
module zel_tag_delay #(
  parameter int LANE_DEPTH = 24,
  parameter int CORRECTION_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  input  zel_pkg::tag_t in_tag,
  output zel_pkg::tag_t correction_tag,
  output zel_pkg::tag_t contour_tag
);

  import zel_pkg::*;

  localparam int DEPTH = LANE_DEPTH + CORRECTION_DEPTH;

  // Bit 1 of a marker is frame_end, and bit 0 is frame_start, or frame_short beside frame_end.
  function automatic tag_t rebuild(input logic [9:0] k, input logic [10:0] y, input logic [1:0] marker);
    tag_t tag;
    tag.slot = k != '0;
    tag.k = k;
    tag.y = (k != '0) ? y : '0;
    tag.row_first = k == 10'(FIRST_SLOT);
    tag.row_last = k == 10'(LAST_SLOT);
    tag.frame_start = marker[0] & !marker[1];
    tag.frame_end = marker[1];
    tag.frame_short = marker[1] & marker[0];
    return tag;
  endfunction

  // FRAME MARKERS
  // Markers come only in cycles without a slot, so the line is mostly zeros. Its clock runs only
  // while a marker enters or is still inside, since a shift of zeros into zeros changes nothing.
  logic [1:0] marker_in;
  logic [1:0] markers [DEPTH];
  logic marker_busy;
  logic marker_clk;

  assign marker_in = {in_tag.frame_end, in_tag.frame_start | in_tag.frame_short};

  always_comb begin
    marker_busy = |marker_in;
    for (int i = 0; i < DEPTH; i++) begin
      marker_busy = marker_busy | (|markers[i]);
    end
  end

  zel_clock_gate u_marker_gate (
    .clk        (clk),
    .enable     (marker_busy),
    .test_enable(cg_test),
    .gclk       (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        markers[i] <= '0;
      end
    end else begin
      markers[0] <= marker_in;
      for (int i = 1; i < DEPTH; i++) begin
        markers[i] <= markers[i-1];
      end
    end
  end

  // SLOTS AT THE CORRECTION
  // A run presents slots 1 to 1,022 on consecutive cycles and always completes, so the run whose
  // slot LANE_DEPTH enters now starts at the output in the next cycle. Its row is taken then and
  // holds until the next run starts there, at least 1,022 cycles later.
  logic lane_start;
  logic [9:0] lane_k;
  logic [10:0] lane_y;
  logic lane_row_clk;

  assign lane_start = in_tag.k == 10'(FIRST_SLOT + LANE_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_k <= '0;
    end else if (lane_start) begin
      lane_k <= 10'(FIRST_SLOT);
    end else if (lane_k == 10'(LAST_SLOT)) begin
      lane_k <= '0;
    end else if (lane_k != '0) begin
      lane_k <= lane_k + 10'd1;
    end
  end

  zel_clock_gate u_lane_row_gate (
    .clk        (clk),
    .enable     (lane_start),
    .test_enable(cg_test),
    .gclk       (lane_row_clk)
  );

  // The enable repeats the gate's, so that the row holds also while test mode opens the gate.
  always_ff @(posedge lane_row_clk) begin
    if (lane_start) begin
      lane_y <= in_tag.y;
    end
  end

  assign correction_tag = rebuild(lane_k, lane_y, markers[LANE_DEPTH-1]);

  // SLOTS AT THE CONTOUR WRITER
  logic contour_start;
  logic [9:0] contour_k;
  logic [10:0] contour_y;
  logic contour_row_clk;

  assign contour_start = lane_k == 10'(FIRST_SLOT + CORRECTION_DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contour_k <= '0;
    end else if (contour_start) begin
      contour_k <= 10'(FIRST_SLOT);
    end else if (contour_k == 10'(LAST_SLOT)) begin
      contour_k <= '0;
    end else if (contour_k != '0) begin
      contour_k <= contour_k + 10'd1;
    end
  end

  zel_clock_gate u_contour_row_gate (
    .clk        (clk),
    .enable     (contour_start),
    .test_enable(cg_test),
    .gclk       (contour_row_clk)
  );

  always_ff @(posedge contour_row_clk) begin
    if (contour_start) begin
      contour_y <= lane_y;
    end
  end

  assign contour_tag = rebuild(contour_k, contour_y, markers[DEPTH-1]);

endmodule
