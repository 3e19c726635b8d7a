// Testbench of the BIST access unit with the twelve macro wrappers: replays port stimulus and logs each cycle.
`timescale 1ns/1ps
module tb_bist;

  // CLOCKS: clk_pix for the BIST port, an unrelated clk_fab for FIFO port B
  logic clk = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    forever begin
      #4.464 clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #6.6665 clk_fab = ~clk_fab;
    end
  end

  // STIMULUS: {pix pin, fab pin, enable, write, read, select, addr, wdata}
  logic [50:0] stimulus [0:131071];
  int cycles;
  int index = 0;
  string stimulus_file;
  string log_file;
  int log_handle;

  initial begin
    if (!$value$plusargs("STIM=%s", stimulus_file)) $fatal(1, "STIM missing");
    if (!$value$plusargs("LOG=%s", log_file)) $fatal(1, "LOG missing");
    if (!$value$plusargs("CYCLES=%d", cycles)) $fatal(1, "CYCLES missing");
    $readmemh(stimulus_file, stimulus);
    log_handle = $fopen(log_file, "w");
    if (log_handle == 0) $fatal(1, "cannot open %s", log_file);
  end

  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic bist_enable = 1'b0;
  logic [3:0] bist_select = '0;
  logic [9:0] bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [31:0] bist_rdata;

  always @(posedge clk) begin
    if (index < cycles) begin
      rst_pix_n <= !stimulus[index][50];
      rst_fab_n <= !stimulus[index][49];
      bist_enable <= stimulus[index][48];
      bist_write <= stimulus[index][47];
      bist_read <= stimulus[index][46];
      bist_select <= stimulus[index][45:42];
      bist_addr <= stimulus[index][41:32];
      bist_wdata <= stimulus[index][31:0];
      index <= index + 1;
    end else begin
      $fclose(log_handle);
      $finish;
    end
  end

  // DUT
  zel_pkg::bist_req_t [11:0] req;
  logic [11:0][31:0] macro_rdata;

  zel_bist dut (
    .clk        (clk),
    .rst_pix_n  (rst_pix_n),
    .rst_fab_n  (rst_fab_n),
    .test_mode  (1'b0),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_rdata (bist_rdata),
    .req        (req),
    .macro_rdata(macro_rdata)
  );

  // MACROS, functional ports idle as in reset
  for (genvar macro = 0; macro < 8; macro++) begin : g_1024
    zel_sram_1p1024 u_sram (
      .clk   (clk),
      .enable(1'b0),
      .write (1'b0),
      .addr  ('0),
      .wdata ('0),
      .rdata (macro_rdata[macro]),
      .bist  (req[macro])
    );
  end

  for (genvar macro = 8; macro < 10; macro++) begin : g_256
    zel_sram_1p256 u_sram (
      .clk   (clk),
      .enable(1'b0),
      .write (1'b0),
      .addr  ('0),
      .wdata ('0),
      .rdata (macro_rdata[macro]),
      .bist  (req[macro])
    );
  end

  for (genvar macro = 10; macro < 12; macro++) begin : g_512
    logic [31:0] unused_rdata;

    zel_sram_2p512 u_sram (
      .clk_a     (clk),
      .write     (1'b0),
      .write_addr('0),
      .wdata     ('0),
      .clk_b     (clk_fab),
      .read      (1'b0),
      .read_addr ('0),
      .rdata     (unused_rdata),
      .bist_rdata(macro_rdata[macro]),
      .bist      (req[macro])
    );
  end

  // LOG: the values the macros sample at the end of each cycle, and bist_rdata
  logic [11:0] enables;
  logic [11:0] accesses;

  for (genvar macro = 0; macro < 12; macro++) begin : g_probe
    assign enables[macro] = req[macro].en;
    assign accesses[macro] = req[macro].men;
  end

  always @(negedge clk) begin
    $fdisplay(log_handle, "%0d %h %h %h", index - 1, enables, accesses, bist_rdata);
  end

endmodule
