// Testbench of the record FIFO: replays per-cycle stimulus files and logs every cycle of both sides.
`timescale 1ns/1ps
module tb_record_fifo;

  // CLOCKS
  int pix_period_ps;
  int fab_period_ps;
  int fab_offset_ps;
  int pix_cycles;
  int fab_cycles;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic done_pix = 1'b0;
  logic done_fab = 1'b0;

  initial begin
    if (!$value$plusargs("PIX_PS=%d", pix_period_ps)) pix_period_ps = 8928;
    if (!$value$plusargs("FAB_PS=%d", fab_period_ps)) fab_period_ps = 13333;
    if (!$value$plusargs("FAB_OFFSET_PS=%d", fab_offset_ps)) fab_offset_ps = 1700;
  end

  initial begin
    #1ps;
    forever begin
      #(pix_period_ps * 1ps / 2) clk_pix = ~clk_pix;
    end
  end

  initial begin
    #1ps;
    #(fab_offset_ps * 1ps);
    forever begin
      #(fab_period_ps * 1ps / 2) clk_fab = ~clk_fab;
    end
  end

  // STIMULUS
  // Pixel side word: {reset pin, write attempt}; fabric side word: {reset pin, rec_ready}.
  logic [1:0] pix_stimulus [0:262143];
  logic [1:0] fab_stimulus [0:262143];
  string pix_file;
  string fab_file;
  string log_file;
  int log_handle;

  initial begin
    if (!$value$plusargs("PIX_STIM=%s", pix_file)) $fatal(1, "PIX_STIM missing");
    if (!$value$plusargs("FAB_STIM=%s", fab_file)) $fatal(1, "FAB_STIM missing");
    if (!$value$plusargs("LOG=%s", log_file)) $fatal(1, "LOG missing");
    if (!$value$plusargs("PIX_CYCLES=%d", pix_cycles)) $fatal(1, "PIX_CYCLES missing");
    if (!$value$plusargs("FAB_CYCLES=%d", fab_cycles)) $fatal(1, "FAB_CYCLES missing");
    $readmemh(pix_file, pix_stimulus);
    $readmemh(fab_file, fab_stimulus);
    log_handle = $fopen(log_file, "w");
    if (log_handle == 0) $fatal(1, "cannot open %s", log_file);
  end

  // DUT WITH ITS RESET SYNCHRONIZERS
  logic rst_pix_pin;
  logic rst_fab_pin;
  logic rst_pix_n;
  logic rst_fab_n;
  logic write;
  logic [63:0] wdata;
  logic [9:0] free;
  logic ready;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  zel_pkg::bist_req_t [1:0] bist_fifo;
  logic [1:0][31:0] fifo_rdata;

  logic test_mode;

  assign bist_fifo = '0;

  initial begin
    test_mode = $test$plusargs("TEST_MODE");
  end

  zel_reset_sync u_rst_pix (
    .clk      (clk_pix),
    .rst_in_n (rst_pix_pin),
    .test_mode(test_mode),
    .rst_out_n(rst_pix_n)
  );

  zel_reset_sync u_rst_fab (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_pin),
    .test_mode(test_mode),
    .rst_out_n(rst_fab_n)
  );

  zel_record_fifo dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .cg_test   (1'b0),
    .write     (write),
    .wdata     (wdata),
    .free      (free),
    .ready     (ready),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .bist_fifo (bist_fifo),
    .fifo_rdata(fifo_rdata)
  );

  // WRITER
  // Record n carries n in its low word and a hash of n in its high word.
  int pix_index = 0;
  int next_id = 0;
  logic attempt;

  function automatic logic [31:0] hash(input logic [31:0] id);
    return (id * 32'd2654435761) ^ 32'h5A3C_96E1;
  endfunction

  initial begin
    rst_pix_pin = 1'b0;
    attempt = 1'b0;
  end

  always @(posedge clk_pix) begin
    if (write && ready && free != 10'd0) begin
      next_id <= next_id + 1;
    end
    if (pix_index < pix_cycles) begin
      rst_pix_pin <= !pix_stimulus[pix_index][1];
      attempt <= pix_stimulus[pix_index][0];
      pix_index <= pix_index + 1;
    end else begin
      attempt <= 1'b0;
      rst_pix_pin <= 1'b1;
      done_pix <= 1'b1;
    end
  end

  // A write is made whenever attempted, and with OVERFLOW also with ready high and no free entry.
  logic overflow;

  initial begin
    overflow = $test$plusargs("OVERFLOW");
  end

  assign write = attempt && (overflow || !(ready && free == 10'd0));
  assign wdata = {hash(next_id), next_id[31:0]};

  // READER
  int fab_index = 0;

  initial begin
    rst_fab_pin = 1'b0;
    rec_ready = 1'b0;
  end

  always @(posedge clk_fab) begin
    if (fab_index < fab_cycles) begin
      rst_fab_pin <= !fab_stimulus[fab_index][1];
      rec_ready <= fab_stimulus[fab_index][0];
      fab_index <= fab_index + 1;
    end else begin
      rec_ready <= 1'b1;
      rst_fab_pin <= 1'b1;
      done_fab <= 1'b1;
    end
  end

  // LOG, sampled in mid-cycle
  always @(negedge clk_pix) begin
    $fdisplay(log_handle, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d", longint'($realtime * 1000.0), rst_pix_pin, rst_pix_n, write, ready, free,
              next_id, dut.u_write.write_pointer, dut.u_read.read_pointer);
  end

  always @(negedge clk_fab) begin
    $fdisplay(log_handle, "F %0d %0d %0d %0d %0d %h %0d %0d", longint'($realtime * 1000.0), rst_fab_pin, rst_fab_n, rec_valid, rec_ready,
              rec_data, dut.u_read.mem_read, dut.u_read.mem_addr);
  end

  // END, after a drain of 2000 fabric cycles
  initial begin
    wait (done_pix && done_fab);
    repeat (2000) @(posedge clk_fab);
    $fclose(log_handle);
    $finish;
  end

endmodule
