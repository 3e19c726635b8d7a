// Ravello-ZEL sub-pixel edge locator, top level.
module zel #(
  parameter int MOMENT_LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic clk_pix,
  input  logic clk_fab,
  input  logic rst_pix_n,
  input  logic rst_fab_n,

  // PIXEL STREAM
  input  logic pix_valid,
  input  logic pix_frame_start,
  input  logic pix_row_start,
  input  logic [23:0] pix_data,

  // FRAME-STORE PASS-THROUGH
  input  logic [127:0] pass_in_data,
  input  logic [15:0] pass_in_byte_enable,
  input  logic pass_in_valid,
  output logic [127:0] pass_out_data,
  output logic [15:0] pass_out_byte_enable,
  output logic pass_out_valid,

  // RECORD PORT
  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,

  // SCAN
  input  logic scan_enable,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // SRAM BIST
  input  logic bist_enable,
  input  logic [3:0] bist_select,
  input  logic [9:0] bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic bist_write,
  input  logic bist_read,
  output logic [31:0] bist_rdata
);

  import zel_pkg::*;

  // RESETS AND TEST
  logic rst_pix_sync_n;
  logic rst_fab_sync_n;
  logic cg_test;

  zel_reset_sync u_rst_pix (
    .clk      (clk_pix),
    .rst_in_n (rst_pix_n),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_sync_n)
  );

  zel_reset_sync u_rst_fab (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_n),
    .test_mode(test_mode),
    .rst_out_n(rst_fab_sync_n)
  );

  assign cg_test = test_mode | scan_enable;

  // The chains are stitched in the layout; these outputs are driven there.
  assign scan_out = '0;

  // PASS-THROUGH
  zel_pass_through u_pass (
    .clk            (clk_pix),
    .in_data        (pass_in_data),
    .in_byte_enable (pass_in_byte_enable),
    .in_valid       (pass_in_valid),
    .out_data       (pass_out_data),
    .out_byte_enable(pass_out_byte_enable),
    .out_valid      (pass_out_valid)
  );

  // BIST ACCESS
  bist_req_t [11:0] bist_req;
  logic [11:0][31:0] bist_macro_rdata;

  zel_bist u_bist (
    .clk         (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .rst_fab_n   (rst_fab_n),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .bist_select (bist_select),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_rdata  (bist_rdata),
    .req         (bist_req),
    .macro_rdata (bist_macro_rdata)
  );

  // FRONT: INPUT, LINE STORE, WINDOW, GRADIENT
  tag_t measure_tag;
  logic cand_even;
  logic cand_odd;
  logic pick_odd;
  logic [6:0][9:0][PIXEL_BITS-1:0] measure_window;
  logic grid_write;
  logic [9:0] grid_addr;
  logic [31:0] grid_data;
  logic [9:0] frame_step_min;

  zel_front u_front (
    .clk            (clk_pix),
    .rst_n          (rst_pix_sync_n),
    .cg_test        (cg_test),
    .pix_valid      (pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_row_start  (pix_row_start),
    .pix_data       (pix_data),
    .tag            (measure_tag),
    .cand_even      (cand_even),
    .cand_odd       (cand_odd),
    .pick_odd       (pick_odd),
    .window         (measure_window),
    .grid_write     (grid_write),
    .grid_addr      (grid_addr),
    .grid_data      (grid_data),
    .frame_step_min (frame_step_min),
    .bist_ls        (bist_req[6:0]),
    .ls_rdata       (bist_macro_rdata[6:0])
  );

  // LANE INPUTS
  // Lane 0 takes the even pixel and lane 1 the odd one; a single lane takes the stronger.
  logic [MOMENT_LANES-1:0] lane_in_valid;
  logic [MOMENT_LANES-1:0] lane_in_odd;
  logic [MOMENT_LANES-1:0][6:0][6:0][PIXEL_BITS-1:0] lane_in_window;

  for (genvar lane = 0; lane < MOMENT_LANES; lane++) begin : g_lane_in
    if (MOMENT_LANES == 2) begin : g_pair
      assign lane_in_odd[lane] = (lane == 1);
      assign lane_in_valid[lane] = (lane == 1) ? cand_odd : cand_even;
    end else begin : g_single
      assign lane_in_odd[lane] = pick_odd;
      assign lane_in_valid[lane] = cand_even | cand_odd;
    end
    for (genvar row = 0; row < 7; row++) begin : g_row
      for (genvar col = 0; col < 7; col++) begin : g_col
        assign lane_in_window[lane][row][col] = lane_in_odd[lane] ? measure_window[row][col+2] : measure_window[row][col+1];
      end
    end
  end

  // MOMENT LANES AND EDGE SOLVERS
  logic [MOMENT_LANES-1:0] lane_out_valid;
  logic [MOMENT_LANES-1:0][ANGLE_BITS-1:0] lane_angle;
  logic [MOMENT_LANES-1:0][STEP_BITS-1:0] lane_step;
  logic [MOMENT_LANES-1:0][OFFSET_BITS-1:0] lane_dx;
  logic [MOMENT_LANES-1:0][OFFSET_BITS-1:0] lane_dy;

  for (genvar lane = 0; lane < MOMENT_LANES; lane++) begin : g_lane
    zel_lane u_lane (
      .clk      (clk_pix),
      .rst_n    (rst_pix_sync_n),
      .cg_test  (cg_test),
      .in_valid (lane_in_valid[lane]),
      .in_window(lane_in_window[lane]),
      .out_valid(lane_out_valid[lane]),
      .angle    (lane_angle[lane]),
      .step     (lane_step[lane]),
      .dx       (lane_dx[lane]),
      .dy       (lane_dy[lane])
    );
  end

  // TAG DELAYS
  tag_t correction_tag;
  tag_t contour_tag;
  logic [MOMENT_LANES-1:0] correction_odd;
  logic [MOMENT_LANES-1:0] contour_odd;

  zel_tag_delay #(
    .LANE_DEPTH      (LAT_LANE),
    .CORRECTION_DEPTH(LAT_CORRECTION)
  ) u_tag_delay (
    .clk           (clk_pix),
    .rst_n         (rst_pix_sync_n),
    .cg_test       (cg_test),
    .in_tag        (measure_tag),
    .correction_tag(correction_tag),
    .contour_tag   (contour_tag)
  );

  // The contour writer copies the front's frame_step_min when a frame start reaches it, which is
  // LAT_LANE + LAT_CORRECTION cycles after the frame start left the front and the gradient took
  // the copy: the copy must still hold the value that it took then.
  assert property (@(posedge clk_pix) disable iff (!rst_pix_sync_n)
    contour_tag.frame_start |-> frame_step_min == $past(frame_step_min, LAT_LANE + LAT_CORRECTION))
    else $error("the contour writer took another frame's step_min");

  // With two lanes the parity is the lane's own, so only a single lane delays it.
  if (MOMENT_LANES == 2) begin : g_odd_fixed
    assign correction_odd = lane_in_odd;
    assign contour_odd = lane_in_odd;
  end else begin : g_odd_delay
    zel_delay #(
      .WIDTH(MOMENT_LANES),
      .DEPTH(LAT_LANE)
    ) u_odd_lane (
      .clk  (clk_pix),
      .rst_n(rst_pix_sync_n),
      .d    (lane_in_odd),
      .q    (correction_odd)
    );

    zel_delay #(
      .WIDTH(MOMENT_LANES),
      .DEPTH(LAT_CORRECTION)
    ) u_odd_correction (
      .clk  (clk_pix),
      .rst_n(rst_pix_sync_n),
      .d    (correction_odd),
      .q    (contour_odd)
    );
  end

  // CORRECTION
  logic [MOMENT_LANES-1:0][10:0] correction_x;
  logic [MOMENT_LANES-1:0] corrected_valid;
  logic [MOMENT_LANES-1:0][POSITION_BITS-1:0] corrected_x;
  logic [MOMENT_LANES-1:0][POSITION_BITS-1:0] corrected_y;
  logic [MOMENT_LANES-1:0][ANGLE_BITS-1:0] corrected_angle;
  logic [MOMENT_LANES-1:0][STEP_BITS-1:0] corrected_step;
  logic [31:0] grid_rdata;

  for (genvar lane = 0; lane < MOMENT_LANES; lane++) begin : g_x
    assign correction_x[lane] = {correction_tag.k, correction_odd[lane]};
  end

  zel_correct #(
    .LANES(MOMENT_LANES)
  ) u_correct (
    .clk        (clk_pix),
    .rst_n      (rst_pix_sync_n),
    .cg_test    (cg_test),
    .early_tag  (measure_tag),
    .in_valid   (lane_out_valid),
    .in_x       (correction_x),
    .in_y       (correction_tag.y),
    .in_angle   (lane_angle),
    .in_step    (lane_step),
    .in_dx      (lane_dx),
    .in_dy      (lane_dy),
    .grid_write (grid_write),
    .grid_addr  (grid_addr),
    .grid_data  (grid_data),
    .bist_grid  (bist_req[7]),
    .grid_rdata (bist_macro_rdata[7]),
    .out_valid  (corrected_valid),
    .out_x      (corrected_x),
    .out_y      (corrected_y),
    .out_angle  (corrected_angle),
    .out_step   (corrected_step)
  );

  // CONTOUR LANES
  lane_result_t [MOMENT_LANES-1:0] contour_lanes;

  for (genvar lane = 0; lane < MOMENT_LANES; lane++) begin : g_result
    assign contour_lanes[lane].valid = corrected_valid[lane];
    assign contour_lanes[lane].odd = contour_odd[lane];
    assign contour_lanes[lane].x = corrected_x[lane];
    assign contour_lanes[lane].y = corrected_y[lane];
    assign contour_lanes[lane].angle = corrected_angle[lane];
    assign contour_lanes[lane].step = corrected_step[lane];
  end

  // CONTOUR WRITER
  logic fifo_write;
  logic [RECORD_BITS-1:0] fifo_wdata;
  logic [9:0] fifo_free;
  logic fifo_ready;

  zel_contour #(
    .LANES(MOMENT_LANES)
  ) u_contour (
    .clk        (clk_pix),
    .rst_n      (rst_pix_sync_n),
    .cg_test    (cg_test),
    .tag        (contour_tag),
    .lanes      (contour_lanes),
    .step_min   (frame_step_min),
    .fifo_write (fifo_write),
    .fifo_wdata (fifo_wdata),
    .fifo_free  (fifo_free),
    .fifo_ready (fifo_ready),
    .bist_link  (bist_req[9:8]),
    .link_rdata (bist_macro_rdata[9:8])
  );

  // RECORD FIFO AND PORT
  zel_record_fifo u_fifo (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_sync_n),
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_sync_n),
    .cg_test   (cg_test),
    .write     (fifo_write),
    .wdata     (fifo_wdata),
    .free      (fifo_free),
    .ready     (fifo_ready),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .bist_fifo (bist_req[11:10]),
    .fifo_rdata(bist_macro_rdata[11:10])
  );

endmodule
