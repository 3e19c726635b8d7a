// Testbench that plays a word file into the front and logs every non-idle output cycle.
module tb_front;

  import zel_pkg::*;

  localparam int MAX_WORDS = 1 << 18;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = -4;
  int words = 0;
  int tail = 1100;
  int reset_at = -1;
  int reset_cycles = 0;
  int log_file;
  string stimulus;
  string trace;
  logic [26:0] memory [MAX_WORDS];

  logic pix_valid;
  logic pix_frame_start;
  logic pix_row_start;
  logic [23:0] pix_data;
  tag_t tag;
  logic cand_even;
  logic cand_odd;
  logic pick_odd;
  logic [6:0][9:0][11:0] window;
  logic grid_write;
  logic [9:0] grid_addr;
  logic [31:0] grid_data;
  logic [6:0][31:0] ls_rdata;

  zel_front u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (1'b0),
    .pix_valid      (pix_valid),
    .pix_frame_start(pix_frame_start),
    .pix_row_start  (pix_row_start),
    .pix_data       (pix_data),
    .tag            (tag),
    .cand_even      (cand_even),
    .cand_odd       (cand_odd),
    .pick_odd       (pick_odd),
    .window         (window),
    .grid_write     (grid_write),
    .grid_addr      (grid_addr),
    .grid_data      (grid_data),
    .bist_ls        ('0),
    .ls_rdata       (ls_rdata)
  );

  assign {pix_valid, pix_frame_start, pix_row_start, pix_data} = (cycle >= 0 && cycle < words) ? memory[cycle] : 27'b0;

  always #4.464 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // A reset covers cycles reset_at to reset_at + reset_cycles - 1.
    if (cycle == -2 || (reset_at >= 0 && cycle + 1 == reset_at + reset_cycles)) begin
      rst_n <= 1'b1;
    end
    if (reset_at >= 0 && cycle + 1 == reset_at) begin
      rst_n <= 1'b0;
    end
  end

  // LINE-STORE ENABLES
  // Each macro row has its own copy of pair_valid, which must equal it in every cycle.
  int enable_cycles = 0;
  int enable_errors = 0;

  always @(negedge clk) begin
    if (u_dut.u_line_store.enable !== {7{u_dut.pair_valid}}) begin
      enable_errors <= enable_errors + 1;
      $fdisplay(log_file, "E %0d %b %b", cycle, u_dut.u_line_store.enable, u_dut.pair_valid);
    end
    if (u_dut.pair_valid === 1'b1) begin
      enable_cycles <= enable_cycles + 1;
    end
  end

  // Outputs are logged in the middle of the cycle in which they are valid.
  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (tag != '0 || cand_even || cand_odd || pick_odd) begin
        $fdisplay(log_file, "T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h", cycle, tag.slot, tag.k, tag.y,
                  tag.row_first, tag.row_last, tag.frame_start, tag.frame_end, tag.frame_short,
                  cand_even, cand_odd, pick_odd, window);
      end
      if (grid_write) begin
        $fdisplay(log_file, "G %0d %0d %h", cycle, grid_addr, grid_data);
      end
    end
    if (cycle == words + tail) begin
      $fdisplay(log_file, "C %0d %0d", enable_cycles, enable_errors);
      $fclose(log_file);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("trace=%s", trace) || !$value$plusargs("words=%d", words)) begin
      $error("missing +stimulus, +trace or +words");
      $finish;
    end
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $readmemh(stimulus, memory, 0, words - 1);
    log_file = $fopen(trace, "w");
  end

endmodule
