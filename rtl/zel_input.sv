// Pixel stream framing, configuration packets and the shadow registers.
module zel_input (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // PIXEL STREAM
  input  logic pix_valid,
  input  logic pix_frame_start,
  input  logic pix_row_start,
  input  logic [23:0] pix_data,

  // PAIRS TO THE LINE STORE
  output logic pair_valid,
  output logic [1:0] pair_enable,   // copies of pair_valid, one per line-store macro row
  output logic pair_row_begin,
  output logic [9:0] pair_index,
  output logic [23:0] pair_data,

  // EVENTS TO THE SLOT SEQUENCER
  output logic event_run_start,
  output logic [10:0] event_y,
  output logic event_cut,
  output logic event_frame_start,
  output logic event_frame_end,
  output logic event_short,

  // SHADOW REGISTERS
  output logic [15:0] threshold,
  output logic [10:0] x0,
  output logic [10:0] x1,
  output logic [10:0] y0,
  output logic [10:0] y1,
  output logic [9:0] step_min,

  // GRID NODES
  output logic grid_write,
  output logic [9:0] grid_addr,
  output logic [31:0] grid_data
);

  localparam logic [3:0] PACKET_REGISTERS = 4'd1;
  localparam logic [3:0] PACKET_GRID = 4'd2;
  localparam logic [9:0] LAST_PAIR = 10'd1023;
  localparam logic [10:0] LAST_ROW = 11'd1535;
  localparam logic [10:0] FIRST_RUN_ROW = 11'd6;
  localparam logic [10:0] LAST_NODE = 11'd824;

  // PORT REGISTER
  logic in_valid;
  logic in_frame_start;
  logic in_row_start;
  logic [23:0] in_data;
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame_start <= 1'b0;
      in_row_start <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame_start <= pix_frame_start;
      in_row_start <= pix_row_start;
    end
  end

  zel_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (pix_valid),
    .test_enable(cg_test),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= pix_data;
  end

  // WORD KINDS
  logic frame_word;
  logic row_word;
  logic header_word;
  logic plain_word;

  assign frame_word = in_valid & in_frame_start & in_row_start;
  assign row_word = in_valid & in_row_start & !in_frame_start;
  assign header_word = in_valid & in_frame_start & !in_row_start;
  assign plain_word = in_valid & !in_frame_start & !in_row_start;

  // FRAME AND ROW STATE
  logic in_frame;
  logic in_row;
  logic [10:0] row;
  logic [9:0] pair;

  logic packet_active;
  logic packet_payload;
  logic row_pair;
  logic row_cut;
  logic new_frame;
  logic new_row;
  logic accept;
  logic [9:0] accept_index;
  logic [10:0] accept_row;
  logic last_pair;
  logic frame_done;
  logic frame_abort;

  assign packet_payload = packet_active & plain_word;
  assign row_pair = in_row & plain_word;
  assign row_cut = in_row & !plain_word;
  assign new_frame = frame_word;
  assign new_row = row_word & in_frame & !in_row;
  assign accept = row_pair | new_frame | new_row;
  assign accept_index = row_pair ? pair : 10'd0;
  assign accept_row = new_frame ? 11'd0 : (new_row ? row + 11'd1 : row);
  assign last_pair = row_pair & (pair == LAST_PAIR);
  assign frame_done = last_pair & (row == LAST_ROW);

  // A marker while a frame is open ends it short, also between rows.
  assign frame_abort = in_frame & !row_pair & (row_cut | frame_word | header_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_row <= 1'b0;
      row <= '0;
      pair <= '0;
    end else begin
      if (new_frame) begin
        in_frame <= 1'b1;
      end else if (frame_abort | frame_done) begin
        in_frame <= 1'b0;
      end

      if (new_frame | new_row) begin
        in_row <= 1'b1;
      end else if (row_cut | last_pair) begin
        in_row <= 1'b0;
      end

      if (accept) begin
        row <= accept_row;
        pair <= accept_index + 10'd1;
      end
    end
  end

  // PACKET STATE
  logic [3:0] header_type;
  logic [9:0] header_count;
  logic header_known;
  logic packet_grid;
  logic [10:0] packet_addr;
  logic [9:0] packet_left;
  logic packet_half;
  logic [15:0] held_x;
  logic item_done;

  assign header_type = in_data[23:20];
  assign header_count = in_data[9:0];
  assign header_known = (header_type == PACKET_REGISTERS) | (header_type == PACKET_GRID);
  assign item_done = packet_payload & (!packet_grid | packet_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_grid <= 1'b0;
      packet_addr <= '0;
      packet_left <= '0;
      packet_half <= 1'b0;
    end else begin
      if (header_word) begin
        packet_active <= header_known & (header_count != 10'd0);
        packet_grid <= (header_type == PACKET_GRID);
        packet_addr <= {1'b0, in_data[19:10]};
        packet_left <= header_count;
        packet_half <= 1'b0;
      end else if (packet_payload) begin
        packet_half <= packet_grid & !packet_half;
        if (item_done) begin
          packet_addr <= packet_addr + 11'd1;
          packet_left <= packet_left - 10'd1;
          if (packet_left == 10'd1) begin
            packet_active <= 1'b0;
          end
        end
      end else begin
        packet_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_payload & packet_grid & !packet_half) begin
      held_x <= in_data[15:0];
    end
  end

  // PENDING AND SHADOW REGISTERS
  logic register_write;
  logic [15:0] pending_threshold;
  logic [10:0] pending_x0;
  logic [10:0] pending_x1;
  logic [10:0] pending_y0;
  logic [10:0] pending_y1;
  logic [9:0] pending_step_min;

  assign register_write = packet_payload & !packet_grid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_threshold <= '0;
      pending_x0 <= '0;
      pending_x1 <= 11'd2047;
      pending_y0 <= '0;
      pending_y1 <= 11'd1535;
      pending_step_min <= '0;
    end else if (register_write) begin
      case (packet_addr)
        11'd0: pending_threshold <= in_data[15:0];
        11'd1: pending_x0 <= in_data[10:0];
        11'd2: pending_x1 <= in_data[10:0];
        11'd3: pending_y0 <= in_data[10:0];
        11'd4: pending_y1 <= in_data[10:0];
        11'd5: pending_step_min <= in_data[9:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      x0 <= '0;
      x1 <= 11'd2047;
      y0 <= '0;
      y1 <= 11'd1535;
      step_min <= '0;
    end else if (new_frame) begin
      threshold <= pending_threshold;
      x0 <= pending_x0;
      x1 <= pending_x1;
      y0 <= pending_y0;
      y1 <= pending_y1;
      step_min <= pending_step_min;
    end
  end

  // GRID NODES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_write <= 1'b0;
    end else begin
      grid_write <= packet_payload & packet_grid & packet_half & (packet_addr <= LAST_NODE);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_payload & packet_grid & packet_half) begin
      grid_addr <= packet_addr[9:0];
      grid_data <= {in_data[15:0], held_x};
    end
  end

  // PAIRS
  logic pair_clk;

  // The macro enables need up to 0.97 ns of setup and the two macro rows lie about 2 mm apart,
  // so each row gets its own copy of pair_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_enable <= '0;
    end else begin
      pair_valid <= accept;
      pair_enable <= {2{accept}};
    end
  end

  zel_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(cg_test),
    .gclk       (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_row_begin <= new_frame | new_row;
    pair_index <= accept_index;
    pair_data <= in_data;
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_run_start <= 1'b0;
      event_y <= '0;
      event_cut <= 1'b0;
      event_frame_start <= 1'b0;
      event_frame_end <= 1'b0;
      event_short <= 1'b0;
    end else begin
      event_run_start <= row_pair & (pair == 10'd3) & (row >= FIRST_RUN_ROW);
      event_y <= row - 11'd3;
      event_cut <= row_cut;
      event_frame_start <= new_frame;
      event_frame_end <= frame_abort | frame_done;
      event_short <= frame_abort;
    end
  end

endmodule
