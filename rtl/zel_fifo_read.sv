// Read side of the record FIFO on clk_fab: pointer, read pipeline and the record port registers.
module zel_fifo_read (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,
  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,
  output logic mem_read,
  output logic [8:0] mem_addr,
  input  logic [63:0] mem_rdata,
  output logic [9:0] read_gray,
  input  logic [9:0] write_gray,
  output logic [1:0] phase,
  input  logic [1:0] peer_phase
);

  // RESET PHASE
  logic clear;
  logic run_next;
  logic running;

  zel_fifo_phase u_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .peer_phase(peer_phase),
    .phase     (phase),
    .clear     (clear),
    .run_next  (run_next),
    .running   (running)
  );

  // WRITE POINTER VIEW
  logic [9:0] write_gray_sync;

  zel_sync #(
    .WIDTH(10)
  ) u_write_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  // READ POINTER
  // Cleared by the reset sequence only, like the write pointer.
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_gray;
  logic [2:0] credit;
  logic fetch1;
  logic fetch2;
  logic [1:0] held_count;

  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign credit = {2'b00, rec_valid} + {1'b0, held_count} + {2'b00, fetch1} + {2'b00, fetch2};
  assign mem_read = running && run_next && (write_gray_sync != read_pointer_gray) && (credit < 3'd4);
  assign mem_addr = read_pointer[8:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer + {9'd0, mem_read};
      read_gray <= read_pointer_gray;
    end
  end

  // READ PIPELINE
  // Address to the macro in cycle 0, its output register loads at the end of cycle 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1 <= 1'b0;
      fetch2 <= 1'b0;
    end else begin
      fetch1 <= mem_read;
      fetch2 <= fetch1 && run_next;
    end
  end

  // OUTPUT AND HELD RECORDS
  // Three held records cover the two reads in flight behind a stalled output.
  logic take;
  logic from_held;
  logic from_memory;
  logic push;
  logic pop;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0][63:0] held;

  assign take = !rec_valid || rec_ready;
  assign from_held = take && (held_count != 2'd0);
  assign from_memory = take && (held_count == 2'd0) && fetch2;
  assign push = fetch2 && !from_memory;
  assign pop = from_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      held_count <= '0;
      head <= '0;
      tail <= '0;
    end else if (!run_next) begin
      rec_valid <= 1'b0;
      held_count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (take) begin
        rec_valid <= from_held || from_memory;
      end
      held_count <= held_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
    end
  end

  // HELD RECORD REGISTERS, one clock gate each
  for (genvar entry = 0; entry < 3; entry++) begin : g_held
    logic held_clk;
    logic [63:0] held_data;

    zel_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (tail == entry)),
      .test_enable(cg_test),
      .gclk       (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_data <= mem_rdata;
    end

    assign held[entry] = held_data;
  end

  // RECORD DATA REGISTER
  logic data_clk;
  logic [63:0] held_head;

  always_comb begin
    case (head)
      2'd1: held_head = held[1];
      2'd2: held_head = held[2];
      default: held_head = held[0];
    endcase
  end

  zel_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (from_held || from_memory),
    .test_enable(cg_test),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rec_data <= from_held ? held_head : mem_rdata;
  end

endmodule
