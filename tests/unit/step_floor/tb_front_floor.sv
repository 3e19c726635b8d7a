// Front testbench that plays a word file and logs every change of the step_min shadow register.
module tb_front_floor;

  import zel_pkg::*;

  localparam int MAX_WORDS = 1 << 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = -4;
  int words = 0;
  int tail = 20;
  int reset_at [2] = '{-1, -1};
  int reset_cycles = 3;
  int log_file;
  string stimulus;
  string trace;
  logic [26:0] memory [MAX_WORDS];
  logic [9:0] logged;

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
  logic [9:0] frame_step_min;
  logic [9:0] step_min;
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
    .frame_step_min (frame_step_min),
    .bist_ls        ('0),
    .ls_rdata       (ls_rdata)
  );

  // The shadow register inside the input unit; the port carries the gradient's frame copy.
  assign step_min = u_dut.u_input.step_min;

  assign {pix_valid, pix_frame_start, pix_row_start, pix_data} = (cycle >= 0 && cycle < words) ? memory[cycle] : 27'b0;

  always #4.464 clk = !clk;

  // RESETS
  // Each reset covers cycles reset_at to reset_at + reset_cycles - 1.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == -2) begin
      rst_n <= 1'b1;
    end
    foreach (reset_at[i]) begin
      if (reset_at[i] >= 0 && cycle + 1 == reset_at[i]) begin
        rst_n <= 1'b0;
      end
      if (reset_at[i] >= 0 && cycle + 1 == reset_at[i] + reset_cycles) begin
        rst_n <= 1'b1;
      end
    end
  end

  // LOG
  always @(negedge clk) begin
    if (cycle >= 0 && (cycle == 0 || step_min !== logged)) begin
      $fdisplay(log_file, "S %0d %0d", cycle, step_min);
      logged = step_min;
    end
    if (cycle == words + tail) begin
      $fclose(log_file);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("trace=%s", trace) || !$value$plusargs("words=%d", words)) begin
      $fatal(1, "missing +stimulus, +trace or +words");
    end
    void'($value$plusargs("reset_at=%d", reset_at[0]));
    void'($value$plusargs("reset_again=%d", reset_at[1]));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $readmemh(stimulus, memory, 0, words - 1);
    log_file = $fopen(trace, "w");
  end

endmodule
