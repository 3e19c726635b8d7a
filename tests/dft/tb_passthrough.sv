`timescale 1ns/1ps

module tb_passthrough;

  localparam real PIX_PERIOD_NS = 8.928;
  localparam real FAB_PERIOD_NS = 13.333;
  localparam int CYCLES = 4000;
  localparam int PULSES = 24;

  // DESIGN PORTS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [127:0] pass_in_data;
  logic [15:0] pass_in_byte_enable;
  logic pass_in_valid;
  logic [127:0] pass_out_data;
  logic [15:0] pass_out_byte_enable;
  logic pass_out_valid;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [63:0] rec_data;
  logic [15:0] scan_out;
  logic [31:0] bist_rdata;

  zel dut (
    .clk_pix             (clk_pix),
    .clk_fab             (clk_fab),
    .rst_pix_n           (rst_pix_n),
    .rst_fab_n           (rst_fab_n),
    .pix_valid           (1'b0),
    .pix_frame_start     (1'b0),
    .pix_row_start       (1'b0),
    .pix_data            (24'd0),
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
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .bist_enable         (1'b0),
    .bist_select         (4'd0),
    .bist_addr           (10'd0),
    .bist_wdata          (32'd0),
    .bist_write          (1'b0),
    .bist_read           (1'b0),
    .bist_rdata          (bist_rdata)
  );

  // CLOCKS
  int seed;
  real fab_phase_ns;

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

  // WRITE BURSTS
  // Random words at every falling edge, with pass_in_valid in bursts of 1 to 32 cycles.
  int burst_left;
  logic burst_valid;

  task automatic next_word();
    if (burst_left == 0) begin
      burst_left = $urandom_range(32, 1);
      burst_valid = $urandom;
    end
    burst_left--;
    pass_in_data = {$urandom, $urandom, $urandom, $urandom};
    pass_in_byte_enable = $urandom;
    pass_in_valid = burst_valid;
  endtask

  initial begin
    next_word();
  end

  always @(negedge clk_pix) begin
    next_word();
  end

  always @(negedge clk_fab) begin
    rec_ready <= $urandom;
  end

  // REFERENCE
  // Two stages in the bench, and the outputs must equal the second at every sample.
  logic [144:0] reference1;
  logic [144:0] reference2;
  int edges;
  int samples;
  int errors;

  always @(posedge clk_pix) begin
    reference1 <= {pass_in_valid, pass_in_byte_enable, pass_in_data};
    reference2 <= reference1;
    edges++;
  end

  task automatic compare(string when);
    samples++;
    if ({pass_out_valid, pass_out_byte_enable, pass_out_data} !== reference2) begin
      if (errors < 10) begin
        $display("%0t ps, %s: pass_out %b %h %h, expected %b %h %h", $realtime, when, pass_out_valid,
                 pass_out_byte_enable, pass_out_data, reference2[144], reference2[143:128], reference2[127:0]);
      end
      errors++;
    end
  endtask

  always @(posedge clk_pix) begin
    #0.001;
    if (edges >= 2) compare("after the rising edge");
  end

  always @(negedge clk_pix) begin
    if (edges >= 2) compare("at the falling edge");
  end

  always @(rst_pix_n or rst_fab_n) begin
    #0.001;
    if (edges >= 2) compare($sformatf("after reset pins %b%b", rst_pix_n, rst_fab_n));
  end

  // RESET PULSES
  // Asynchronous pulses of 1 to 20 cycles of the pulsed domain's clock, each reset alone and
  // both together, at random times through the bursts.
  int pulses [3];

  initial begin
    real gap_ns;
    real length_ns;
    int kind;
    #(3.3 * PIX_PERIOD_NS);
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      gap_ns = $urandom_range(100000, 1000) * CYCLES * PIX_PERIOD_NS / PULSES / 100000.0;
      #(gap_ns);
      kind = pulse % 3;
      length_ns = $urandom_range(20000, 1000) / 1000.0 * (kind == 0 ? PIX_PERIOD_NS : FAB_PERIOD_NS);
      if (kind != 1) rst_pix_n = 1'b0;
      if (kind != 0) rst_fab_n = 1'b0;
      pulses[kind]++;
      #(length_ns);
      rst_pix_n = 1'b1;
      rst_fab_n = 1'b1;
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clk_pix);
    #1;
    $display("%0d rising edges, %0d samples, pulses: rst_pix_n %0d, rst_fab_n %0d, both %0d, mismatches %0d",
             edges, samples, pulses[0], pulses[1], pulses[2], errors);
    if (errors != 0 || samples < 2 * CYCLES) begin
      $display("PASSTHROUGH FAIL");
      $error("pass-through is not exactly two cycles");
    end else begin
      $display("PASSTHROUGH PASS");
    end
    $finish;
  end

endmodule
