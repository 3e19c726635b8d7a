// Orders records and markers into the record FIFO and applies the FIFO space and reset drop rules.
module zel_record_writer #(
  parameter int WIDTH = 62
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // EVENTS: kind 0 frame start, 1 row end, 2 frame end
  input  logic event_push,
  input  logic [1:0] event_kind,
  input  logic [10:0] event_y,
  input  logic [8:0] event_count,
  input  logic [10:0] event_capped,
  input  logic event_short,
  // The removed count of the row marker that is built, held by the contour writer
  input  logic [10:0] row_removed,

  // RECORD QUEUE
  input  logic [1:0] queue_filled,
  input  logic [WIDTH-1:0] queue_data,
  output logic queue_read,
  output logic queue_bank,

  // FIFO
  output logic fifo_write,
  output logic [63:0] fifo_wdata,
  input  logic [9:0] fifo_free,
  input  logic fifo_ready
);

  localparam logic [1:0] FRAME_START = 2'd0;
  localparam logic [1:0] ROW_END = 2'd1;
  localparam logic [1:0] FRAME_END = 2'd2;
  localparam int EVENT_BITS = 34;
  localparam int EVENTS = 4;

  // EVENT QUEUE
  logic [EVENT_BITS-1:0] event_entry [EVENTS];
  logic [2:0] event_write_pointer;
  logic [2:0] event_read_pointer;
  logic event_pending;
  logic [EVENT_BITS-1:0] event_head;

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_entry[event_write_pointer[1:0]] <= {event_kind, event_y, event_count, event_capped, event_short};
    end
  end

  assign event_pending = event_write_pointer != event_read_pointer;
  assign event_head = event_entry[event_read_pointer[1:0]];

  assert property (@(posedge clk)
    event_push |-> event_write_pointer != (event_read_pointer ^ 3'b100))
    else $error("contour event queue overflow");

  // PICK
  // An event is due once every record of its row has been picked.
  logic [8:0] row_picked;
  logic offer_record;
  logic offer_event;
  logic event_due;
  logic pick_event;
  logic pick_record;

  assign event_due = event_pending & (event_head[20:12] == row_picked);
  assign queue_bank = row_picked[0];

  // Two events are never offered back to back, so a frame-end marker reads frame counts that are complete.
  assign pick_event = event_due & !offer_event;
  assign pick_record = !event_due & queue_filled[queue_bank];
  assign queue_read = pick_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write_pointer <= '0;
      event_read_pointer <= '0;
      row_picked <= '0;
    end else begin
      if (event_push) begin
        event_write_pointer <= event_write_pointer + 3'd1;
      end
      if (pick_event) begin
        event_read_pointer <= event_read_pointer + 3'd1;
      end
      if (pick_record) begin
        row_picked <= row_picked + 9'd1;
      end else if (pick_event && event_head[33:32] == ROW_END) begin
        row_picked <= '0;
      end
    end
  end

  // OFFER REGISTER
  logic [WIDTH-1:0] offer_data;
  logic offer_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_record <= 1'b0;
      offer_event <= 1'b0;
    end else begin
      offer_record <= pick_record;
      offer_event <= pick_event;
    end
  end

  zel_clock_gate u_offer_gate (
    .clk        (clk),
    .enable     (pick_record | pick_event),
    .test_enable(cg_test),
    .gclk       (offer_gclk)
  );

  always_ff @(posedge offer_gclk) begin
    offer_data <= pick_record ? queue_data : {{(WIDTH - EVENT_BITS){1'b0}}, event_head};
  end

  // EVENT FIELDS
  logic [1:0] offer_kind;
  logic [10:0] offer_y;
  logic [8:0] offer_count;
  logic [10:0] offer_capped;
  logic offer_short;

  assign offer_kind = offer_data[33:32];
  assign offer_y = offer_data[31:21];
  assign offer_count = offer_data[20:12];
  assign offer_capped = offer_data[11:1];
  assign offer_short = offer_data[0];

  // FIFO SPACE
  // The FIFO counts a write from the cycle after it, so this cycle's write is taken off here.
  logic free_for_record;
  logic free_for_row;
  logic free_for_frame;

  assign free_for_record = fifo_free >= 10'd3 + {9'd0, fifo_write};
  assign free_for_row = fifo_free >= 10'd2 + {9'd0, fifo_write};
  assign free_for_frame = fifo_free >= 10'd1 + {9'd0, fifo_write};

  // COUNTS
  logic [8:0] row_delivered;
  logic row_cut;
  logic [15:0] sticky;
  logic [19:0] frame_delivered;
  logic [19:0] frame_dropped;
  logic interrupted;
  logic lost_marker;

  // DECISION
  logic take_record;
  logic take_row;
  logic take_frame;
  logic is_row;
  logic is_frame_end;
  logic is_frame_start;

  assign is_row = offer_event & (offer_kind == ROW_END);
  assign is_frame_end = offer_event & (offer_kind == FRAME_END);
  assign is_frame_start = offer_event & (offer_kind == FRAME_START);
  assign take_record = offer_record & fifo_ready & !interrupted & !row_cut & free_for_record;
  assign take_row = is_row & fifo_ready & !interrupted & free_for_row;
  assign take_frame = is_frame_end & fifo_ready & free_for_frame;

  // SATURATING SUMS
  // These sums come from registers alone, and the decision only selects them.
  logic [16:0] row_drops_sum;
  logic [15:0] row_drops;
  logic [15:0] sticky_plus_one;
  logic [19:0] frame_delivered_plus_one;

  assign row_drops_sum = {1'b0, sticky} + {6'd0, offer_capped};
  assign row_drops = row_drops_sum[16] ? 16'hFFFF : row_drops_sum[15:0];
  assign sticky_plus_one = (&sticky) ? sticky : sticky + 16'd1;
  assign frame_delivered_plus_one = (&frame_delivered) ? frame_delivered : frame_delivered + 20'd1;

  // FRAME DROPS
  // The decision only registers this cycle's drops, and the frame count adds them in the next cycle.
  logic [10:0] step_capped;
  logic step_one;
  logic [20:0] frame_dropped_sum;
  logic [19:0] frame_dropped_next;

  assign frame_dropped_sum = {1'b0, frame_dropped} + {10'd0, step_capped} + {20'd0, step_one};
  assign frame_dropped_next = frame_dropped_sum[20] ? 20'hFFFFF : frame_dropped_sum[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_capped <= '0;
      step_one <= 1'b0;
    end else begin
      step_capped <= is_row ? offer_capped : 11'd0;
      step_one <= (offer_record & !take_record) | (is_row & !take_row);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_delivered <= '0;
      row_cut <= 1'b0;
      sticky <= '0;
      frame_delivered <= '0;
      frame_dropped <= '0;
      interrupted <= 1'b0;
      lost_marker <= 1'b0;
    end else begin
      frame_dropped <= frame_dropped_next;

      if (offer_record) begin
        if (take_record) begin
          row_delivered <= row_delivered + 9'd1;
          frame_delivered <= frame_delivered_plus_one;
        end else begin
          row_cut <= 1'b1;
          sticky <= sticky_plus_one;
        end
      end

      if (is_row) begin
        row_delivered <= '0;
        row_cut <= 1'b0;
        if (take_row) begin
          sticky <= '0;
        end else begin
          sticky <= row_drops;
          lost_marker <= 1'b1;
        end
      end

      if (!fifo_ready) begin
        interrupted <= 1'b1;
      end

      if (is_frame_start) begin
        row_delivered <= '0;
        row_cut <= 1'b0;
        frame_delivered <= '0;
        frame_dropped <= '0;
        lost_marker <= 1'b0;
        interrupted <= !fifo_ready;
      end
    end
  end

  // WORDS
  logic [63:0] word;
  logic [63:0] word_without_removed;
  logic row_offer;
  logic fifo_gclk;

  // A queued record leaves out bits 63 and 46, bit 16 of x and of y, which are zero.
  always_comb begin
    if (offer_record) begin
      word_without_removed = {1'b0, offer_data[61:46], 1'b0, offer_data[45:0]};
    end else if (offer_kind == ROW_END) begin
      word_without_removed = {2'b10, offer_y, row_delivered, offer_count, row_drops, row_cut, 16'd0};
    end else begin
      word_without_removed = {2'b11, offer_y, frame_delivered, frame_dropped, interrupted, offer_short, lost_marker, 8'd0};
    end
  end

  // The removed count takes bits 10:0 of a row marker, which are zero in the other words.
  assign row_offer = !offer_record & (offer_kind == ROW_END);
  assign word = {word_without_removed[63:11], row_offer ? row_removed : word_without_removed[10:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= take_record | take_row | take_frame;
    end
  end

  zel_clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (take_record | take_row | take_frame),
    .test_enable(cg_test),
    .gclk       (fifo_gclk)
  );

  always_ff @(posedge fifo_gclk) begin
    fifo_wdata <= word;
  end

endmodule
