// Tag delay testbench that plays a tag stream and compares both taps with plain delay lines.
module tb_tag_delay #(
  parameter bit TEST_ENABLE = 1'b0
);

  import zel_pkg::*;

  localparam int MAX_CYCLES = 1 << 18;
  localparam int TAG_BITS = $bits(tag_t);

  logic clk = 1'b0;
  logic rst_n;
  int cycle = 0;
  int cycles = 0;
  logic [TAG_BITS:0] memory [MAX_CYCLES];

  tag_t in_tag;
  tag_t correction_tag;
  tag_t contour_tag;
  tag_t correction_expected;
  tag_t contour_expected;

  always #4.464 clk = !clk;

  assign {rst_n, in_tag} = (cycle < cycles) ? memory[cycle] : {1'b1, TAG_BITS'(0)};

  zel_tag_delay #(
    .LANE_DEPTH      (LAT_LANE),
    .CORRECTION_DEPTH(LAT_CORRECTION)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (TEST_ENABLE),
    .in_tag        (in_tag),
    .correction_tag(correction_tag),
    .contour_tag   (contour_tag)
  );

  // REFERENCE
  zel_delay #(
    .WIDTH(TAG_BITS),
    .DEPTH(LAT_LANE)
  ) u_lane_reference (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (in_tag),
    .q    (correction_expected)
  );

  zel_delay #(
    .WIDTH(TAG_BITS),
    .DEPTH(LAT_CORRECTION)
  ) u_correction_reference (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (correction_expected),
    .q    (contour_expected)
  );

  // COMPARISON
  // Both taps are compared whole in every cycle, idle or not, and in reset.
  int mismatches = 0;
  int slots = 0;
  int markers = 0;

  always @(negedge clk) begin
    if (cycle < cycles) begin
      if (correction_tag !== correction_expected || contour_tag !== contour_expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("cycle %0d: correction %h expected %h, contour %h expected %h", cycle, correction_tag,
                   correction_expected, contour_tag, contour_expected);
        end
      end
      slots += int'(contour_expected.slot);
      markers += int'(contour_expected.frame_start | contour_expected.frame_end);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == cycles) begin
      $display("checked %0d cycles, %0d slots, %0d markers", cycles, slots, markers);
      if (mismatches == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL: %0d mismatches", mismatches);
      end
      $finish;
    end
  end

  initial begin
    string stimulus;
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("missing +stimulus or +cycles");
      $finish;
    end
    $readmemh(stimulus, memory, 0, cycles - 1);
  end

endmodule
