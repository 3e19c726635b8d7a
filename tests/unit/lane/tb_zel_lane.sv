// Streams model-generated windows through one lane and compares every output with the model.
module tb_zel_lane;

  localparam int WINDOW_BITS = 7 * 7 * 12;
  localparam int RESULT_BITS = 12 + 10 + 14 + 14;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [6:0][6:0][11:0] in_window = '0;
  logic out_valid;
  logic [11:0] angle;
  logic [9:0] step;
  logic [13:0] dx;
  logic [13:0] dy;

  zel_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .cg_test  (1'b0),
    .in_valid (in_valid),
    .in_window(in_window),
    .out_valid(out_valid),
    .angle    (angle),
    .step     (step),
    .dx       (dx),
    .dy       (dy)
  );

  always #4.464 clk = !clk;

  logic [WINDOW_BITS:0] stimulus [MAX_CYCLES];
  logic [RESULT_BITS-1:0] expected [MAX_CYCLES];
  logic sent [MAX_CYCLES + 256];
  string stimulus_file;
  string expected_file;
  int cycles;
  int latency;
  int results;
  int checked = 0;
  int mismatches = 0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("results=%d", results)
        || !$value$plusargs("latency=%d", latency)) begin
      $fatal(1, "missing plusargs");
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    for (int i = 0; i < MAX_CYCLES + 256; i++) begin
      sent[i] = 1'b0;
    end
    // Inputs change on the falling edge, so no simulator can race them against a gated clock.
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int i = 0; i < cycles + latency + 4; i++) begin
      if (i < cycles) begin
        in_valid <= stimulus[i][WINDOW_BITS];
        in_window <= stimulus[i][WINDOW_BITS-1:0];
        sent[i] = stimulus[i][WINDOW_BITS];
      end else begin
        in_valid <= 1'b0;
      end
      @(negedge clk);
    end
    if (checked != results) begin
      $error("checked %0d results, expected %0d", checked, results);
    end
    if (mismatches != 0) begin
      $error("%0d mismatches in %0d results", mismatches, checked);
    end
    $display("lane: %0d results checked, %0d mismatches, latency %0d", checked, mismatches, latency);
    $finish;
  end

  // Input cycle i is taken at rising edge i + 1 after the reset, and its result is seen at edge i + 1 + latency.
  always @(posedge clk) begin
    if (rst_n) begin
      if (cycle >= latency + 1 && cycle - latency - 1 < cycles) begin
        if (out_valid !== sent[cycle - latency - 1]) begin
          mismatches++;
          $display("valid mismatch at input %0d: %b", cycle - latency - 1, out_valid);
        end
      end else if (out_valid !== 1'b0) begin
        mismatches++;
        $display("unexpected valid at cycle %0d", cycle);
      end
      if (out_valid === 1'b1) begin
        if ({angle, step, dx, dy} !== expected[checked]) begin
          mismatches++;
          if (mismatches < 20) begin
            $display("result %0d: got %h %h %h %h, expected %h", checked, angle, step, dx, dy, expected[checked]);
          end
        end
        checked++;
      end
      cycle++;
    end
  end

endmodule
