// Seven-row window register of pixel pairs and the slot tag sequencer.
module zel_window (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // COLUMN FROM THE LINE STORE
  input  logic column_valid,
  input  logic [6:0][23:0] column,

  // EVENTS FROM THE INPUT UNIT
  input  logic event_run_start,
  input  logic [10:0] event_y,
  input  logic event_cut,
  input  logic event_frame_start,
  input  logic event_frame_end,
  input  logic event_short,

  // TO THE GRADIENT
  output logic shift_enable,
  output logic [4:0][23:0] newest,
  output zel_pkg::tag_t detect_tag,
  output logic detect_suppress,

  // MEASURE WINDOW
  output logic [6:0][9:0][11:0] window
);

  import zel_pkg::*;

  localparam int DEPTH = 9;

  // SHIFT ENABLE
  // Keep shifting five cycles past the last column so that slot 1022 reaches the taps.
  logic [4:0] valid_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_after <= '0;
    end else begin
      valid_after <= {valid_after[3:0], column_valid};
    end
  end

  assign shift_enable = column_valid | (|valid_after);

  // WINDOW REGISTER
  logic window_clk;
  logic [6:0][DEPTH-1:0][23:0] pairs;

  zel_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift_enable),
    .test_enable(cg_test),
    .gclk       (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < 7; r++) begin
      pairs[r][0] <= column[r];
      for (int i = 1; i < DEPTH; i++) begin
        pairs[r][i] <= pairs[r][i-1];
      end
    end
  end

  for (genvar r = 1; r < 6; r++) begin : g_newest
    assign newest[r-1] = pairs[r][0];
  end

  // The oldest five pairs belong to the slot that the gradient decides in the same cycle.
  for (genvar r = 0; r < 7; r++) begin : g_row
    for (genvar i = 0; i < 5; i++) begin : g_pair
      assign window[r][2*i] = pairs[r][DEPTH-1-i][11:0];
      assign window[r][2*i+1] = pairs[r][DEPTH-1-i][23:12];
    end
  end

  // EVENT DELAY
  logic run_start;
  logic [10:0] run_y;
  logic cut;
  logic frame_start;
  logic frame_end;
  logic short;

  zel_delay #(
    .WIDTH(16),
    .DEPTH(5)
  ) u_event_delay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({event_run_start, event_y, event_cut, event_frame_start, event_frame_end, event_short}),
    .q    ({run_start, run_y, cut, frame_start, frame_end, short})
  );

  // SLOT SEQUENCER
  logic running;
  logic [9:0] slot_k;
  logic [10:0] slot_y;
  logic suppress;
  logic start_pending;
  logic end_pending;
  logic short_pending;

  logic present;
  logic [9:0] present_k;
  logic [10:0] present_y;
  logic present_suppress;
  logic emit_end;
  logic emit_start;
  logic start_waiting;

  assign present = run_start | running;
  assign present_k = run_start ? 10'(FIRST_SLOT) : slot_k;
  assign present_y = run_start ? run_y : slot_y;
  assign present_suppress = !run_start & (suppress | cut);
  assign emit_end = !present & end_pending;
  assign start_waiting = start_pending & !emit_start;

  // A frame start waits for its frame's first run, whose start reaches this unit undelayed five
  // cycles ahead of the run. A frame that ends before it presents a slot leaves no marker, so the
  // contour writer's event queue never takes markers faster than frames with slots can come.
  assign emit_start = !present & !end_pending & start_pending & event_run_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_k <= '0;
      slot_y <= '0;
      suppress <= 1'b0;
    end else if (present) begin
      running <= (present_k != 10'(LAST_SLOT));
      slot_k <= present_k + 10'd1;
      slot_y <= present_y;
      suppress <= present_suppress;
    end
  end

  // A frame whose start is still waiting when it ends had no slots, and it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      end_pending <= 1'b0;
      short_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        start_pending <= 1'b1;
      end else if (frame_end & start_waiting) begin
        start_pending <= 1'b0;
      end else if (emit_start) begin
        start_pending <= 1'b0;
      end

      if (frame_end & !start_waiting) begin
        end_pending <= 1'b1;
        short_pending <= short;
      end else if (emit_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    event_run_start & start_pending |-> emit_start)
    else $error("frame start blocked ahead of its first run");

  assert property (@(posedge clk) disable iff (!rst_n)
    run_start |-> !start_pending)
    else $error("slot presented ahead of its frame start");

  // DETECT TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_tag <= '0;
      detect_suppress <= 1'b0;
    end else begin
      detect_tag.slot <= present;
      detect_tag.k <= present ? present_k : 10'd0;
      detect_tag.y <= present ? present_y : 11'd0;
      detect_tag.row_first <= present & (present_k == 10'(FIRST_SLOT));
      detect_tag.row_last <= present & (present_k == 10'(LAST_SLOT));
      detect_tag.frame_start <= emit_start;
      detect_tag.frame_end <= emit_end;
      detect_tag.frame_short <= emit_end & short_pending;
      detect_suppress <= present & present_suppress;
    end
  end

endmodule
