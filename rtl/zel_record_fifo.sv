// Dual-clock record FIFO of 512 x 64 bits with the record port, reset as one unit by either reset.
module zel_record_fifo (
  input  logic clk_pix,
  input  logic rst_pix_n,
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic cg_test,
  input  logic write,
  input  logic [63:0] wdata,
  output logic [9:0] free,
  output logic ready,
  output logic rec_valid,
  input  logic rec_ready,
  output logic [63:0] rec_data,
  input  zel_pkg::bist_req_t [1:0] bist_fifo,
  output logic [1:0][31:0] fifo_rdata
);

  // CROSSING SIGNALS
  logic [9:0] write_gray;
  logic [9:0] read_gray;
  logic [1:0] write_phase;
  logic [1:0] read_phase;

  // WRITE SIDE
  logic mem_write;
  logic [8:0] write_addr;

  zel_fifo_write u_write (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .write     (write),
    .ready     (ready),
    .free      (free),
    .mem_write (mem_write),
    .mem_addr  (write_addr),
    .write_gray(write_gray),
    .read_gray (read_gray),
    .phase     (write_phase),
    .peer_phase(read_phase)
  );

  // READ SIDE
  logic mem_read;
  logic [8:0] read_addr;
  logic [63:0] mem_rdata;

  zel_fifo_read u_read (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .cg_test   (cg_test),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .mem_read  (mem_read),
    .mem_addr  (read_addr),
    .mem_rdata (mem_rdata),
    .read_gray (read_gray),
    .write_gray(write_gray),
    .phase     (read_phase),
    .peer_phase(write_phase)
  );

  // MACROS: FIFO0 holds bits 31:0, FIFO1 bits 63:32
  zel_sram_2p512 u_fifo0 (
    .clk_a     (clk_pix),
    .write     (mem_write),
    .write_addr(write_addr),
    .wdata     (wdata[31:0]),
    .clk_b     (clk_fab),
    .read      (mem_read),
    .read_addr (read_addr),
    .rdata     (mem_rdata[31:0]),
    .bist_rdata(fifo_rdata[0]),
    .bist      (bist_fifo[0])
  );

  zel_sram_2p512 u_fifo1 (
    .clk_a     (clk_pix),
    .write     (mem_write),
    .write_addr(write_addr),
    .wdata     (wdata[63:32]),
    .clk_b     (clk_fab),
    .read      (mem_read),
    .read_addr (read_addr),
    .rdata     (mem_rdata[63:32]),
    .bist_rdata(fifo_rdata[1]),
    .bist      (bist_fifo[1])
  );

endmodule
