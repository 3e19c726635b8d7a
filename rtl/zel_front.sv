// Front of the data path: input, line store, window and gradient.
module zel_front (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // PIXEL STREAM
  input  logic pix_valid,
  input  logic pix_frame_start,
  input  logic pix_row_start,
  input  logic [23:0] pix_data,

  // SLOTS
  output zel_pkg::tag_t tag,
  output logic cand_even,
  output logic cand_odd,
  output logic pick_odd,
  output logic [6:0][9:0][11:0] window,

  // GRID NODES
  output logic grid_write,
  output logic [9:0] grid_addr,
  output logic [31:0] grid_data,

  // STEP-HEIGHT FLOOR: the gradient's frame copy of step_min
  output logic [9:0] frame_step_min,

  // LINE STORE BIST
  input  zel_pkg::bist_req_t [6:0] bist_ls,
  output logic [6:0][31:0] ls_rdata
);

  import zel_pkg::*;

  // INPUT
  logic pair_valid;
  logic [1:0] pair_enable;
  logic pair_row_begin;
  logic [9:0] pair_index;
  logic [23:0] pair_data;
  logic event_run_start;
  logic [10:0] event_y;
  logic event_cut;
  logic event_frame_start;
  logic event_frame_end;
  logic event_short;
  logic [15:0] threshold;
  logic [10:0] x0;
  logic [10:0] x1;
  logic [10:0] y0;
  logic [10:0] y1;
  logic [9:0] step_min;

  zel_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .cg_test          (cg_test),
    .pix_valid        (pix_valid),
    .pix_frame_start  (pix_frame_start),
    .pix_row_start    (pix_row_start),
    .pix_data         (pix_data),
    .pair_valid       (pair_valid),
    .pair_enable      (pair_enable),
    .pair_row_begin   (pair_row_begin),
    .pair_index       (pair_index),
    .pair_data        (pair_data),
    .event_run_start  (event_run_start),
    .event_y          (event_y),
    .event_cut        (event_cut),
    .event_frame_start(event_frame_start),
    .event_frame_end  (event_frame_end),
    .event_short      (event_short),
    .threshold        (threshold),
    .x0               (x0),
    .x1               (x1),
    .y0               (y0),
    .y1               (y1),
    .step_min         (step_min),
    .grid_write       (grid_write),
    .grid_addr        (grid_addr),
    .grid_data        (grid_data)
  );

  // LINE STORE
  logic column_valid;
  logic [6:0][23:0] column;

  zel_line_store u_line_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .pair_valid    (pair_valid),
    .pair_enable   (pair_enable),
    .pair_row_begin(pair_row_begin),
    .pair_index    (pair_index),
    .pair_data     (pair_data),
    .column_valid  (column_valid),
    .column        (column),
    .bist_ls       (bist_ls),
    .ls_rdata      (ls_rdata)
  );

  // WINDOW AND SLOT TAGS
  logic shift_enable;
  logic [4:0][23:0] newest;
  tag_t detect_tag;
  logic detect_suppress;

  zel_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .cg_test          (cg_test),
    .column_valid     (column_valid),
    .column           (column),
    .event_run_start  (event_run_start),
    .event_y          (event_y),
    .event_cut        (event_cut),
    .event_frame_start(event_frame_start),
    .event_frame_end  (event_frame_end),
    .event_short      (event_short),
    .shift_enable     (shift_enable),
    .newest           (newest),
    .detect_tag       (detect_tag),
    .detect_suppress  (detect_suppress),
    .window           (window)
  );

  // GRADIENT
  zel_gradient u_gradient (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (cg_test),
    .shift_enable   (shift_enable),
    .newest         (newest),
    .detect_tag     (detect_tag),
    .detect_suppress(detect_suppress),
    .threshold      (threshold),
    .x0             (x0),
    .x1             (x1),
    .y0             (y0),
    .y1             (y1),
    .step_min       (step_min),
    .tag            (tag),
    .cand_even      (cand_even),
    .cand_odd       (cand_odd),
    .pick_odd       (pick_odd),
    .frame_step_min (frame_step_min)
  );

endmodule
