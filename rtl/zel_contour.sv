// Contour writer: numbers each row's candidates, links them to the row above and writes records and markers.
module zel_contour #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // SLOTS
  input  zel_pkg::tag_t tag,
  input  zel_pkg::lane_result_t [LANES-1:0] lanes,

  // STEP-HEIGHT FLOOR: the gradient's frame copy of step_min, taken here at each frame start
  input  logic [9:0] step_min,

  // RECORD FIFO
  output logic fifo_write,
  output logic [63:0] fifo_wdata,
  input  logic [9:0] fifo_free,
  input  logic fifo_ready,

  // LINK SRAM BIST
  input  zel_pkg::bist_req_t [1:0] bist_link,
  output logic [1:0][31:0] link_rdata
);

  // A queued record leaves out bit 16 of x and of y (record bits 63 and 46), which no saturated
  // position sets; the writer puts them back as zeros.
  localparam int RECORD_WIDTH = 62;
  localparam logic [1:0] FRAME_START = 2'd0;
  localparam logic [1:0] ROW_END = 2'd1;
  localparam logic [1:0] FRAME_END = 2'd2;

  // 10-bit angles are close when they differ by at most 64 codes around the circle.
  function automatic logic angles_close(input logic [9:0] first, input logic [9:0] second);
    logic [9:0] difference;
    difference = first - second;
    return (difference <= 10'd64) || (difference >= 10'd960);
  endfunction

  // CAPTURE
  logic cap_slot;
  logic cap_frame_start;
  logic cap_frame_end;
  logic [9:0] cap_k;
  logic [9:0] cap_k_before;
  logic [9:0] cap_k_after;
  logic [9:1] cap_k_before_upper;
  logic [9:2] cap_k_after_upper;
  logic [9:0] k_before;
  logic [9:0] k_after;
  logic [10:0] cap_y;
  logic cap_row_first;
  logic cap_row_last;
  logic cap_frame_short;
  logic [LANES-1:0] cap_valid;
  logic [LANES-1:0] cap_removed;
  logic [LANES-1:0][15:0] cap_x;
  logic [LANES-1:0][15:0] cap_position_y;
  logic [LANES-1:0][11:0] cap_angle;
  logic [LANES-1:0][9:0] cap_step;
  logic tag_gclk;
  logic [9:0] step_floor;

  // The floor in force for a candidate is its own frame's. The gradient's frame copy is loaded
  // when the frame start leaves the front, and this copy when the same frame start arrives here,
  // LAT_LANE + LAT_CORRECTION cycles later. The next frame start leaves the front only with that
  // frame's first run, more than 6,147 cycles later, so the copy here is the frame's own and
  // holds until the next frame start arrives, after the frame's last slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_floor <= '0;
    end else if (tag.frame_start) begin
      step_floor <= step_min;
    end
  end

  // A candidate whose step height is below its frame's floor is removed here, ahead of the
  // numbering: the compare is registered into cap_valid, so the link loop gains no logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_slot <= 1'b0;
      cap_frame_start <= 1'b0;
      cap_frame_end <= 1'b0;
      cap_valid <= '0;
      cap_removed <= '0;
    end else begin
      cap_slot <= tag.slot;
      cap_frame_start <= tag.frame_start;
      cap_frame_end <= tag.frame_end;
      for (int lane = 0; lane < LANES; lane++) begin
        cap_valid[lane] <= tag.slot & lanes[lane].valid & (lanes[lane].step >= step_floor);
        cap_removed[lane] <= tag.slot & lanes[lane].valid & (lanes[lane].step < step_floor);
      end
    end
  end

  zel_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (tag.slot | tag.frame_start | tag.frame_end),
    .test_enable(cg_test),
    .gclk       (tag_gclk)
  );

  // Bit 0 of k - 1 and of k + 1 is the inverse of bit 0 of k, and bit 1 of k + 1 the inverse of
  // bit 1 of k - 1, so only the bits above them are kept.
  assign k_before = tag.k - 10'd1;
  assign k_after = tag.k + 10'd1;

  always_ff @(posedge tag_gclk) begin
    cap_k <= tag.k;
    cap_k_before_upper <= k_before[9:1];
    cap_k_after_upper <= k_after[9:2];
    cap_y <= tag.y;
    cap_row_first <= tag.row_first;
    cap_row_last <= tag.row_last;
    cap_frame_short <= tag.frame_short;
  end

  assign cap_k_before = {cap_k_before_upper, !cap_k[0]};
  assign cap_k_after = {cap_k_after_upper, !cap_k_before_upper[1], !cap_k[0]};

  logic [LANES-1:0] pixel_odd;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic lane_gclk;
    logic [15:0] x;
    logic [15:0] position_y;
    logic [11:0] angle;
    logic [9:0] step;

    zel_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (tag.slot & lanes[lane].valid),
      .test_enable(cg_test),
      .gclk       (lane_gclk)
    );

    // Bit 16 of a corrected x or y is never set, so it is not kept.
    always_ff @(posedge lane_gclk) begin
      x <= lanes[lane].x[15:0];
      position_y <= lanes[lane].y[15:0];
      angle <= lanes[lane].angle;
      step <= lanes[lane].step;
    end

    assign cap_x[lane] = x;
    assign cap_position_y[lane] = position_y;
    assign cap_angle[lane] = angle;
    assign cap_step[lane] = step;

    // With two lanes the lane gives the pixel's parity.
    if (LANES == 2) begin : g_fixed
      assign pixel_odd[lane] = (lane == 1);
    end else begin : g_tagged
      logic odd;

      always_ff @(posedge lane_gclk) begin
        odd <= lanes[lane].odd;
      end

      assign pixel_odd[lane] = odd;
    end
  end

  // ROW STATE
  logic frame_open;
  logic [8:0] row_count;
  logic row_any;
  logic [10:0] row_capped;
  logic [8:0] row_words;
  logic [10:0] last_y;
  logic active;
  logic [8:0] base_count;
  logic base_any;
  logic [10:0] base_capped;
  logic [8:0] base_words;

  assign active = cap_slot & frame_open;
  assign base_count = cap_row_first ? 9'd0 : row_count;
  assign base_any = cap_row_first ? 1'b0 : row_any;
  assign base_capped = cap_row_first ? 11'd0 : row_capped;
  assign base_words = cap_row_first ? 9'd0 : row_words;

  // NUMBERING
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] numbered;
  logic [LANES-1:0][8:0] number;
  logic [8:0] count_next;
  logic [10:0] capped_next;

  always_comb begin
    count_next = base_count;
    capped_next = base_capped;
    for (int lane = 0; lane < LANES; lane++) begin
      candidate[lane] = active & cap_valid[lane];
      number[lane] = count_next;
      numbered[lane] = candidate[lane] && count_next < 9'd255;
      count_next = count_next + {8'd0, numbered[lane]};
      capped_next = capped_next + {10'd0, candidate[lane] & !numbered[lane]};
    end
  end

  // LINK WINDOW
  logic window_restart;
  logic [8:0] window_restart_words;
  logic window_read;
  logic [7:0] window_read_addr;
  logic [31:0] window_read_data;
  logic [2:0] window_valid;
  logic [2:0][47:0] window;
  logic current_bank;

  zel_link_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test      (cg_test),
    .restart      (window_restart),
    .restart_words(window_restart_words),
    .slot         (active),
    .k            (cap_k),
    .read         (window_read),
    .read_addr    (window_read_addr),
    .read_data    (window_read_data),
    .window_valid (window_valid),
    .window       (window)
  );

  // WINDOW COMPARISON
  logic [2:0] at_before;
  logic [2:0] at_slot;
  logic [2:0] at_after;
  logic [LANES-1:0][9:0] candidate_angle;
  logic [2:0][LANES-1:0] close_even;
  logic [2:0][LANES-1:0] close_odd;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      at_before[j] = window_valid[j] && window[j][47:38] == cap_k_before;
      at_slot[j] = window_valid[j] && window[j][47:38] == cap_k;
      at_after[j] = window_valid[j] && window[j][47:38] == cap_k_after;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_angle[lane] = cap_angle[lane][11:2] + {9'd0, cap_angle[lane][1]};
      for (int j = 0; j < 3; j++) begin
        close_even[j][lane] = window[j][37] & angles_close(window[j][36:27], candidate_angle[lane]);
        close_odd[j][lane] = window[j][26] & angles_close(window[j][25:16], candidate_angle[lane]);
      end
    end
  end

  // LINK CHOICE
  // Straight above wins, then the diagonal at x - 1, then x + 1.
  logic [LANES-1:0][7:0] link;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic found_above;
      logic found_left;
      logic found_right;
      logic [7:0] number_above;
      logic [7:0] number_left;
      logic [7:0] number_right;

      found_above = 1'b0;
      found_left = 1'b0;
      found_right = 1'b0;
      number_above = '0;
      number_left = '0;
      number_right = '0;
      for (int j = 0; j < 3; j++) begin
        if (pixel_odd[lane]) begin
          found_above |= at_slot[j] & close_odd[j][lane];
          number_above |= {8{at_slot[j] & close_odd[j][lane]}} & window[j][7:0];
          found_left |= at_slot[j] & close_even[j][lane];
          number_left |= {8{at_slot[j] & close_even[j][lane]}} & window[j][15:8];
          found_right |= at_after[j] & close_even[j][lane];
          number_right |= {8{at_after[j] & close_even[j][lane]}} & window[j][15:8];
        end else begin
          found_above |= at_slot[j] & close_even[j][lane];
          number_above |= {8{at_slot[j] & close_even[j][lane]}} & window[j][15:8];
          found_left |= at_before[j] & close_odd[j][lane];
          number_left |= {8{at_before[j] & close_odd[j][lane]}} & window[j][7:0];
          found_right |= at_slot[j] & close_odd[j][lane];
          number_right |= {8{at_slot[j] & close_odd[j][lane]}} & window[j][7:0];
        end
      end

      if (found_above) begin
        link[lane] = number_above;
      end else if (found_left) begin
        link[lane] = number_left;
      end else if (found_right) begin
        link[lane] = number_right;
      end else begin
        link[lane] = 8'd255;
      end
    end
  end

  // LINK WORD
  logic link_write;
  logic [31:0] link_word;

  always_comb begin
    link_word = {cap_k, 22'd0};
    for (int lane = 0; lane < LANES; lane++) begin
      if (numbered[lane] && pixel_odd[lane]) begin
        link_word[10:0] = {1'b1, candidate_angle[lane]};
      end else if (numbered[lane]) begin
        link_word[21:11] = {1'b1, candidate_angle[lane]};
      end
    end
  end

  assign link_write = |numbered;

  // EVENTS
  logic row_end;
  logic event_push;
  logic [1:0] event_kind;
  logic [10:0] event_y;

  assign row_end = active & cap_row_last;
  assign event_push = cap_frame_start | (row_end & (base_any | (|candidate))) | (cap_frame_end & frame_open);

  always_comb begin
    if (cap_frame_start) begin
      event_kind = FRAME_START;
      event_y = cap_y;
    end else if (row_end) begin
      event_kind = ROW_END;
      event_y = cap_y;
    end else begin
      event_kind = FRAME_END;
      event_y = last_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_count <= '0;
      row_any <= 1'b0;
      row_capped <= '0;
      row_words <= '0;
      last_y <= '0;
    end else if (cap_frame_start) begin
      frame_open <= 1'b1;
      row_count <= '0;
      row_any <= 1'b0;
      row_capped <= '0;
      row_words <= '0;
      last_y <= '0;
    end else begin
      if (cap_frame_end) begin
        frame_open <= 1'b0;
      end
      if (active) begin
        row_count <= count_next;
        row_any <= base_any | (|candidate);
        row_capped <= capped_next;
        row_words <= base_words + {8'd0, link_write};
        last_y <= cap_y;
      end
    end
  end

  // QUEUE WRITE STAGE
  logic [LANES-1:0] stage_valid;
  logic [LANES-1:0] stage_bank;
  logic [LANES-1:0][RECORD_WIDTH-1:0] stage_record;
  logic stage_link_write;
  logic [7:0] stage_link_addr;
  logic [31:0] stage_link_word;
  logic stage_event;
  logic [1:0] stage_event_kind;
  logic [10:0] stage_event_y;
  logic [8:0] stage_event_count;
  logic [10:0] stage_event_capped;
  logic stage_event_short;
  logic stage_restart;
  logic stage_swap;
  logic [8:0] stage_restart_words;
  logic stage_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_link_write <= 1'b0;
      stage_event <= 1'b0;
      stage_restart <= 1'b0;
      stage_swap <= 1'b0;
      stage_restart_words <= '0;
      current_bank <= 1'b0;
    end else begin
      stage_valid <= numbered;
      stage_link_write <= link_write;
      stage_event <= event_push;
      stage_restart <= cap_frame_start | row_end;
      stage_swap <= row_end;
      stage_restart_words <= cap_frame_start ? 9'd0 : base_words + {8'd0, link_write};
      if (stage_swap) begin
        current_bank <= !current_bank;
      end
    end
  end

  zel_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (link_write),
    .test_enable(cg_test),
    .gclk       (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage_bank[lane] <= number[lane][0];
      stage_record[lane] <= {cap_x[lane], cap_position_y[lane], cap_angle[lane], cap_step[lane], link[lane]};
    end
    stage_link_addr <= base_words[7:0];
    stage_link_word <= link_word;
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      stage_event_kind <= event_kind;
      stage_event_y <= event_y;
      stage_event_count <= (event_kind == ROW_END) ? count_next : 9'd0;
      stage_event_capped <= capped_next;
      stage_event_short <= cap_frame_short;
    end
  end

  // REMOVED COUNT
  // The candidates that the floor removed since the frame's previous row marker. A candidate
  // below its frame's floor is registered as removed beside cap_valid. The count runs in three
  // slices one cycle apart, each taking the carry of the slice below from a register, so that
  // no path runs the whole count: bits 1:0 at the capture stage, bits 5:2 one cycle later and
  // bits 10:6 two cycles later. At a row-end event each slice in its own cycle is held with the
  // removals up to that slot and restarts. Every event restarts the count: a frame start as the
  // specification says, and a frame end too, which no marker can see, since nothing is counted
  // between a frame end and the next frame start. A count past 2,047 sets the sticky
  // saturation bit, and the marker then reads 2,047.
  logic [LANES-1:0] removed_now;
  logic [1:0] removed_slot;
  logic [2:0] removed_low_sum;
  logic [1:0] removed_low;
  logic removed_low_carry;
  logic [4:0] removed_mid_sum;
  logic [3:0] removed_mid;
  logic removed_mid_carry;
  logic [5:0] removed_high_sum;
  logic [4:0] removed_high;
  logic removed_saturated;
  logic row_marked;
  logic stage_row_marked;
  logic late_event;
  logic late_row_marked;
  logic [1:0] held_low;
  logic [3:0] held_mid;
  logic [4:0] held_high;
  logic held_saturated;
  logic [10:0] row_removed;

  always_comb begin
    removed_slot = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      removed_now[lane] = frame_open & cap_removed[lane];
      removed_slot = removed_slot + {1'b0, removed_now[lane]};
    end
  end

  // Bits 1:0, at the capture stage
  assign removed_low_sum = {1'b0, removed_low} + {1'b0, removed_slot};
  assign row_marked = event_push & (event_kind == ROW_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed_low <= '0;
      removed_low_carry <= 1'b0;
      held_low <= '0;
    end else begin
      removed_low <= event_push ? 2'd0 : removed_low_sum[1:0];
      removed_low_carry <= removed_low_sum[2];
      if (row_marked) begin
        held_low <= removed_low_sum[1:0];
      end
    end
  end

  // Bits 5:2, one cycle later
  assign stage_row_marked = stage_event & (stage_event_kind == ROW_END);
  assign removed_mid_sum = {1'b0, removed_mid} + {4'd0, removed_low_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed_mid <= '0;
      removed_mid_carry <= 1'b0;
      held_mid <= '0;
      late_event <= 1'b0;
      late_row_marked <= 1'b0;
    end else begin
      removed_mid <= stage_event ? 4'd0 : removed_mid_sum[3:0];
      removed_mid_carry <= removed_mid_sum[4];
      late_event <= stage_event;
      late_row_marked <= stage_row_marked;
      if (stage_row_marked) begin
        held_mid <= removed_mid_sum[3:0];
      end
    end
  end

  // Bits 10:6 and the saturation, two cycles later
  assign removed_high_sum = {1'b0, removed_high} + {5'd0, removed_mid_carry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      removed_high <= '0;
      removed_saturated <= 1'b0;
      held_high <= '0;
      held_saturated <= 1'b0;
    end else begin
      removed_high <= late_event ? 5'd0 : removed_high_sum[4:0];
      removed_saturated <= !late_event & (removed_saturated | removed_high_sum[5]);
      if (late_row_marked) begin
        held_high <= removed_high_sum[4:0];
        held_saturated <= removed_saturated | removed_high_sum[5];
      end
    end
  end

  assign row_removed = held_saturated ? 11'h7FF : {held_high, held_mid, held_low};

  assign window_restart = stage_restart;
  assign window_restart_words = stage_restart_words;

  // LINK SRAMS
  // The current row is written into one macro while the window reads the other.
  logic [1:0] link_enable;
  logic [1:0][7:0] link_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_link_port
    assign link_enable[bank] = (current_bank == bank) ? stage_link_write : window_read;
    assign link_addr[bank] = (current_bank == bank) ? stage_link_addr : window_read_addr;
  end

  zel_sram_1p256 u_link0 (
    .clk   (clk),
    .enable(link_enable[0]),
    .write (current_bank == 1'b0),
    .addr  (link_addr[0]),
    .wdata (stage_link_word),
    .rdata (link_rdata[0]),
    .bist  (bist_link[0])
  );

  zel_sram_1p256 u_link1 (
    .clk   (clk),
    .enable(link_enable[1]),
    .write (current_bank == 1'b1),
    .addr  (link_addr[1]),
    .wdata (stage_link_word),
    .rdata (link_rdata[1]),
    .bist  (bist_link[1])
  );

  assign window_read_data = current_bank ? link_rdata[0] : link_rdata[1];

  // RECORD QUEUE
  logic queue_read;
  logic queue_bank;
  logic [1:0] queue_filled;
  logic [RECORD_WIDTH-1:0] queue_data;

  zel_record_queue #(
    .LANES(LANES),
    .WIDTH(RECORD_WIDTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .write     (stage_valid),
    .write_bank(stage_bank),
    .write_data(stage_record),
    .read      (queue_read),
    .read_bank (queue_bank),
    .filled    (queue_filled),
    .read_data (queue_data)
  );

  // RECORDS AND MARKERS INTO THE FIFO
  zel_record_writer #(
    .WIDTH(RECORD_WIDTH)
  ) u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .event_push  (stage_event),
    .event_kind  (stage_event_kind),
    .event_y     (stage_event_y),
    .event_count (stage_event_count),
    .event_capped(stage_event_capped),
    .event_short (stage_event_short),
    .row_removed (row_removed),
    .queue_filled(queue_filled),
    .queue_data  (queue_data),
    .queue_read  (queue_read),
    .queue_bank  (queue_bank),
    .fifo_write  (fifo_write),
    .fifo_wdata  (fifo_wdata),
    .fifo_free   (fifo_free),
    .fifo_ready  (fifo_ready)
  );

endmodule
