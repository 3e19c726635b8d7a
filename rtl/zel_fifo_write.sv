// Write side of the record FIFO on clk_pix: pointer, free count and ready.
module zel_fifo_write (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  output logic ready,
  output logic [9:0] free,
  output logic mem_write,
  output logic [8:0] mem_addr,
  output logic [9:0] write_gray,
  input  logic [9:0] read_gray,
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

  // A write with no free entry is refused, so the records in the FIFO survive a writer fault.
  assign ready = running;
  assign mem_write = write && running && (free != 10'd0);

  // WRITE POINTER
  // The pointer and its Gray copy are cleared by the reset sequence, never by the
  // reset itself, so the read side cannot see them jump while it runs.
  logic [9:0] write_pointer;
  logic [9:0] write_pointer_next;

  assign write_pointer_next = write_pointer + {9'd0, mem_write};
  assign mem_addr = write_pointer[8:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // READ POINTER VIEW
  logic [9:0] read_gray_sync;
  logic [9:0] read_binary;
  logic [9:0] read_seen;

  zel_sync #(
    .WIDTH(10)
  ) u_read_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_binary
    assign read_binary[bit_index] = ^read_gray_sync[9:bit_index];
  end

  always_ff @(posedge clk) begin
    read_seen <= read_binary;
  end

  // FREE COUNT
  // Zero until the first cycle of running, when the read pointer view is known good.
  logic [9:0] used_next;

  assign used_next = write_pointer_next - read_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '0;
    end else if (running && run_next) begin
      free <= 10'd512 - used_next;
    end else begin
      free <= '0;
    end
  end

endmodule
