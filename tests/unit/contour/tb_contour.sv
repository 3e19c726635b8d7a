// Contour writer testbench with a record FIFO model whose drain and ready follow the vector file.
module tb_contour #(
  parameter int LANES = 2
);

  import zel_pkg::*;

  localparam int VECTOR_BITS = 160;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int FIFO_DEPTH = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  tag_t tag;
  lane_result_t [1:0] lane_vector;
  lane_result_t [LANES-1:0] lanes;
  logic fifo_write;
  logic [63:0] fifo_wdata;
  logic [9:0] fifo_free;
  logic fifo_ready;
  logic drain;
  bist_req_t [1:0] bist_link;
  logic [1:0][31:0] link_rdata;

  always #4.464 clk = !clk;

  assign lanes = lane_vector[LANES-1:0];
  assign bist_link = '0;

  zel_contour #(
    .LANES(LANES)
  ) u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (1'b0),
    .step_min  (10'd0),   // no floor, so no candidate is removed
    .tag       (tag),
    .lanes     (lanes),
    .fifo_write(fifo_write),
    .fifo_wdata(fifo_wdata),
    .fifo_free (fifo_free),
    .fifo_ready(fifo_ready),
    .bist_link (bist_link),
    .link_rdata(link_rdata)
  );

  // FIFO MODEL
  // The free count covers every write before the current cycle but sees reads three cycles late, as
  // through the read pointer's synchronizer; a FIFO in reset shows no space.
  int count;
  int cycle;
  int out_file;
  int overflows;
  logic [2:0] recent_reads;

  assign fifo_free = fifo_ready ? 10'(FIFO_DEPTH - count - $countones(recent_reads)) : 10'd0;

  // SPACE RULES
  // A word written in this cycle was decided in the last one, against the free count less the write then.
  int space_seen;
  int space_errors;

  always @(posedge clk) begin
    space_seen <= int'(fifo_free) - int'(fifo_write);
    if (rst_n && fifo_write) begin
      if (fifo_wdata[63:62] == 2'b11 ? space_seen < 1 : fifo_wdata[63] ? space_seen < 2 : space_seen < 3) begin
        space_errors <= space_errors + 1;
        $error("word %016h written with %0d entries free at cycle %0d", fifo_wdata, space_seen, cycle);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_write) begin
        $fwrite(out_file, "%0d %016h %0d\n", cycle, fifo_wdata, fifo_ready);
      end
      recent_reads <= {recent_reads[1:0], fifo_ready && drain && count > 0};
      if (!fifo_ready) begin
        count <= 0;
        recent_reads <= '0;
      end else begin
        if (fifo_write && count == FIFO_DEPTH) begin
          overflows <= overflows + 1;
          $error("record FIFO overflow at cycle %0d", cycle);
        end
        count <= count + int'(fifo_write) - int'(drain && count > 0);
      end
    end
  end

  // STIMULUS
  logic [VECTOR_BITS-1:0] vectors [MAX_CYCLES];
  string vector_name;
  string out_name;
  int cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_name)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out= file");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "no or too large +cycles=");
    end
    $readmemh(vector_name, vectors);
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $fatal(1, "cannot write %s", out_name);
    end

    count = 0;
    recent_reads = '0;
    overflows = 0;
    space_errors = 0;
    space_seen = 0;
    cycle = 0;
    {tag, lane_vector, fifo_ready, drain} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      cycle = i;
      {rst_n, tag, lane_vector, fifo_ready, drain} = vectors[i][$bits(tag_t) + 2 * $bits(lane_result_t) + 2:0] ^ (1 << ($bits(tag_t) + 2 * $bits(lane_result_t) + 2));
    end
    @(negedge clk);
    $fwrite(out_file, "done %0d\n", overflows + space_errors);
    $fclose(out_file);
    $finish;
  end

endmodule
