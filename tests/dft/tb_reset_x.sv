`timescale 1ns/1ps

module tb_reset_x;

  localparam real PIX_PERIOD_NS = 8.928;
  localparam real FAB_PERIOD_NS = 13.333;

  // Minimum pin low times of the Resets section: one cycle of its own clock for a reset
  // alone, and one cycle of each clock for both together.
  localparam real PIX_RESET_NS = PIX_PERIOD_NS;
  localparam real FAB_RESET_NS = FAB_PERIOD_NS;
  localparam real BOTH_RESET_NS = FAB_PERIOD_NS;

  // Cycles watched after each release. The record FIFO runs again within 10 plus 10.
  localparam int SETTLE_CYCLES = 40;

  // DESIGN PORTS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_frame_start = 1'b0;
  logic pix_row_start = 1'b0;
  logic [23:0] pix_data = '0;
  logic [127:0] pass_in_data;
  logic [15:0] pass_in_byte_enable;
  logic pass_in_valid;
  logic [127:0] pass_out_data;
  logic [15:0] pass_out_byte_enable;
  logic pass_out_valid;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_enable = 1'b0;
  logic [3:0] bist_select = '0;
  logic [9:0] bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [31:0] bist_rdata;

  zel dut (
    .clk_pix             (clk_pix),
    .clk_fab             (clk_fab),
    .rst_pix_n           (rst_pix_n),
    .rst_fab_n           (rst_fab_n),
    .pix_valid           (pix_valid),
    .pix_frame_start     (pix_frame_start),
    .pix_row_start       (pix_row_start),
    .pix_data            (pix_data),
    .pass_in_data        (pass_in_data),
    .pass_in_byte_enable (pass_in_byte_enable),
    .pass_in_valid       (pass_in_valid),
    .pass_out_data       (pass_out_data),
    .pass_out_byte_enable(pass_out_byte_enable),
    .pass_out_valid      (pass_out_valid),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_enable         (bist_enable),
    .bist_select         (bist_select),
    .bist_addr           (bist_addr),
    .bist_wdata          (bist_wdata),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_rdata          (bist_rdata)
  );

  // CLOCKS
  // clk_fab starts at a random phase of clk_pix.
  real fab_phase_ns;
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fab_phase_ns = $urandom_range(999, 0) * FAB_PERIOD_NS / 1000.0;
  end

  always #(PIX_PERIOD_NS / 2) clk_pix = ~clk_pix;

  initial begin
    #(fab_phase_ns);
    forever #(FAB_PERIOD_NS / 2) clk_fab = ~clk_fab;
  end

  // INPUTS
  // Every input is defined from the start. The pixel port stays idle, so the record port
  // offers nothing and rec_data stays data. BIST requests are random while a reset pin is high,
  // where the BIST port chapter makes them void and bist_rdata zero.
  initial begin
    pass_in_data = {$urandom, $urandom, $urandom, $urandom};
    pass_in_byte_enable = $urandom;
    pass_in_valid = $urandom;
    scan_in = $urandom;
  end

  always @(negedge clk_pix) begin
    pass_in_data <= {$urandom, $urandom, $urandom, $urandom};
    pass_in_byte_enable <= $urandom;
    pass_in_valid <= $urandom;
    pix_data <= $urandom;
    scan_in <= $urandom;
    if (rst_pix_n || rst_fab_n) begin
      bist_enable <= $urandom;
      bist_select <= $urandom;
      bist_addr <= $urandom;
      bist_wdata <= $urandom;
      bist_write <= $urandom;
      bist_read <= $urandom;
    end else begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end
  end

  always @(negedge clk_fab) begin
    rec_ready <= $urandom;
  end

  // CONTROL OUTPUTS
  // rec_valid, pass_out_valid and bist_rdata are control outputs and must never be unknown
  // once defined. rec_data is data while rec_valid is low, pass_out_data and
  // pass_out_byte_enable are data qualified by pass_out_valid, and scan_out carries chain
  // data, which is defined only in shift mode.
  bit watch_rec_valid;
  bit watch_bist_rdata;
  bit watch_pass_out_valid;
  int pix_edges;
  int rec_valid_errors;
  int bist_rdata_errors;
  int pass_out_valid_errors;

  task automatic report(string name, inout int errors, input string value);
    if (errors < 5) begin
      $display("%0t ps: %s is %s", $realtime, name, value);
    end
    errors++;
  endtask

  // pass_in_valid is defined from the start, so pass_out_valid is defined after two edges.
  always @(posedge clk_pix) begin
    pix_edges++;
    if (pix_edges == 2) begin
      watch_pass_out_valid = 1'b1;
    end
  end

  always @(clk_pix or clk_fab) begin
    #0.001;
    if (watch_rec_valid && $isunknown(rec_valid)) begin
      report("rec_valid", rec_valid_errors, $sformatf("%b", rec_valid));
    end
    if (watch_pass_out_valid && $isunknown(pass_out_valid)) begin
      report("pass_out_valid", pass_out_valid_errors, $sformatf("%b", pass_out_valid));
    end
    if (watch_bist_rdata && bist_rdata !== 32'h0) begin
      report("bist_rdata", bist_rdata_errors, $sformatf("%h", bist_rdata));
    end
  end

  // RESET SEQUENCE
  task automatic pulse(bit pix, bit fab, real length_ns);
    real offset_ns;
    offset_ns = $urandom_range(999, 0) * PIX_PERIOD_NS / 1000.0;
    #(offset_ns);
    $display("%0t ps: %s low for %0.3f ns", $realtime, pix && fab ? "both resets" : pix ? "rst_pix_n" : "rst_fab_n",
             length_ns);
    if (pix) rst_pix_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(length_ns);
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
  endtask

  initial begin
    int failed;

    // Power-up from unknown state
    #1;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    #0.001;
    watch_rec_valid = 1'b1;
    $display("%0t ps: both resets low for %0.3f ns from unknown state", $realtime, BOTH_RESET_NS);
    #(BOTH_RESET_NS);
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    #0.001;
    watch_bist_rdata = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_pix);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);

    // Each reset alone, then both, at their minimum length
    pulse(1'b1, 1'b0, PIX_RESET_NS);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    pulse(1'b0, 1'b1, FAB_RESET_NS);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);
    pulse(1'b1, 1'b1, BOTH_RESET_NS);
    repeat (SETTLE_CYCLES) @(posedge clk_fab);

    failed = rec_valid_errors + pass_out_valid_errors + bist_rdata_errors;
    $display("unknown or wrong samples: rec_valid %0d, pass_out_valid %0d, bist_rdata %0d",
             rec_valid_errors, pass_out_valid_errors, bist_rdata_errors);
    if (failed != 0) begin
      $display("XCHECK FAIL");
      $error("a control output is unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
