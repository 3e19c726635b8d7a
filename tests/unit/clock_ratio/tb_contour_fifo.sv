// Contour writer and record FIFO on their own clocks, with the fabric's rec_ready taken from a file.
`timescale 1ns/1ps
module tb_contour_fifo #(
  parameter int LANES = 2
);

  import zel_pkg::*;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int DRAIN_LIMIT = 20000;    // clk_fab cycles after the last vector

  // CLOCKS
  int pix_ps;
  int fab_ps;
  int fab_offset_ps;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    if (!$value$plusargs("pix_ps=%d", pix_ps)) $fatal(1, "no +pix_ps=");
    if (!$value$plusargs("fab_ps=%d", fab_ps)) $fatal(1, "no +fab_ps=");
    if (!$value$plusargs("fab_offset_ps=%d", fab_offset_ps)) fab_offset_ps = 1700;
  end

  // Whole picoseconds per half period, so an odd period such as 13,333 ps keeps its length.
  initial begin
    #1ps;
    forever begin
      #((pix_ps / 2) * 1ps) clk_pix = 1'b1;
      #((pix_ps - pix_ps / 2) * 1ps) clk_pix = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(fab_offset_ps * 1ps);
    forever begin
      #((fab_ps / 2) * 1ps) clk_fab = 1'b1;
      #((fab_ps - fab_ps / 2) * 1ps) clk_fab = 1'b0;
    end
  end

  // RESETS
  logic rst_pix_pin = 1'b0;
  logic rst_fab_pin = 1'b0;
  logic rst_pix_n;
  logic rst_fab_n;

  zel_reset_sync u_rst_pix (
    .clk      (clk_pix),
    .rst_in_n (rst_pix_pin),
    .test_mode(1'b0),
    .rst_out_n(rst_pix_n)
  );

  zel_reset_sync u_rst_fab (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_pin),
    .test_mode(1'b0),
    .rst_out_n(rst_fab_n)
  );

  // DESIGN
  tag_t tag;
  lane_result_t [1:0] lane_vector;
  lane_result_t [LANES-1:0] lanes;
  logic fifo_write;
  logic [63:0] fifo_wdata;
  logic [9:0] fifo_free;
  logic fifo_ready;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  logic [1:0][31:0] link_rdata;
  logic [1:0][31:0] fifo_rdata;

  assign lanes = lane_vector[LANES-1:0];

  zel_contour #(
    .LANES(LANES)
  ) u_contour (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .cg_test   (1'b0),
    .tag       (tag),
    .lanes     (lanes),
    .step_min  (10'd0),
    .fifo_write(fifo_write),
    .fifo_wdata(fifo_wdata),
    .fifo_free (fifo_free),
    .fifo_ready(fifo_ready),
    .bist_link ('0),
    .link_rdata(link_rdata)
  );

  zel_record_fifo u_fifo (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .clk_fab   (clk_fab),
    .rst_fab_n (rst_fab_n),
    .cg_test   (1'b0),
    .write     (fifo_write),
    .wdata     (fifo_wdata),
    .free      (fifo_free),
    .ready     (fifo_ready),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .bist_fifo ('0),
    .fifo_rdata(fifo_rdata)
  );

  // STIMULUS
  // The vector layout is the contour testbench's; its reset, ready and drain bits are not used here.
  logic [159:0] vectors [MAX_CYCLES];
  logic ready_pattern [MAX_CYCLES];
  string vector_name;
  string ready_name;
  string out_name;
  int cycles;
  int fab_cycles;
  int out_file;
  bit started = 1'b0;
  bit finished = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_name)) $fatal(1, "no +vectors= file");
    if (!$value$plusargs("ready=%s", ready_name)) $fatal(1, "no +ready= file");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out= file");
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) $fatal(1, "no or too large +cycles=");
    if (!$value$plusargs("fab_cycles=%d", fab_cycles) || fab_cycles > MAX_CYCLES)
      $fatal(1, "no or too large +fab_cycles=");
    $readmemh(vector_name, vectors);
    $readmemh(ready_name, ready_pattern);
    out_file = $fopen(out_name, "w");
    if (out_file == 0) $fatal(1, "cannot write %s", out_name);
  end

  // FABRIC
  // rec_ready follows the pattern from the first vector on, and stays high after it.
  int fab_index = 0;

  initial rec_ready = 1'b0;

  always @(negedge clk_fab) begin
    if (started && fab_index < fab_cycles) begin
      rec_ready <= ready_pattern[fab_index];
      fab_index <= fab_index + 1;
    end else begin
      rec_ready <= started;
    end
  end

  // MONITORS
  longint accepted = 0;
  longint transferred = 0;
  longint most_waiting = 0;
  int most_entries = 0;
  int least_free = 1024;
  bit ready_before = 1'b0;
  logic [9:0] entries;

  assign entries = u_fifo.u_write.write_pointer - u_fifo.u_read.read_pointer;

  always @(posedge clk_pix) begin
    if (started && !finished) begin
      if (fifo_write && fifo_ready && fifo_free != 10'd0) begin
        accepted <= accepted + 1;
        $fwrite(out_file, "W %0d %016h\n", longint'($realtime * 1000.0), fifo_wdata);
      end
      if (accepted - transferred > most_waiting) most_waiting <= accepted - transferred;
      if (int'(entries) > most_entries) most_entries <= int'(entries);
      if (fifo_ready && ready_before && int'(fifo_free) < least_free) least_free <= int'(fifo_free);
      ready_before <= fifo_ready;
    end
  end

  always @(posedge clk_fab) begin
    if (started && !finished && rec_valid && rec_ready) begin
      transferred <= transferred + 1;
      $fwrite(out_file, "R %0d %0d %016h\n", longint'($realtime * 1000.0), fab_index, rec_data);
    end
  end

  // MAIN
  initial begin
    int quiet;
    {tag, lane_vector} = '0;
    repeat (4) @(negedge clk_pix);
    rst_pix_pin = 1'b1;
    repeat (4) @(negedge clk_fab);
    rst_fab_pin = 1'b1;
    wait (fifo_ready === 1'b1);
    repeat (4) @(negedge clk_pix);
    started = 1'b1;
    $fwrite(out_file, "S %0d\n", longint'($realtime * 1000.0));

    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_pix);
      {tag, lane_vector} = vectors[i][144:2];
    end
    @(negedge clk_pix);
    {tag, lane_vector} = '0;

    // The run ends once every accepted word has left the port and nothing moved for 64 clk_fab cycles.
    quiet = 0;
    for (int i = 0; i < DRAIN_LIMIT && quiet < 64; i++) begin
      @(negedge clk_fab);
      quiet = (accepted == transferred && !fifo_write) ? quiet + 1 : 0;
    end
    finished = 1'b1;
    $fwrite(out_file, "done %0d %0d %0d %0d %0d %0d\n", accepted, transferred, most_waiting, most_entries,
            least_free, quiet >= 64);
    $fclose(out_file);
    $finish;
  end

endmodule
