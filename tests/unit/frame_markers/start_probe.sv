// Second top beside the top-level testbench that logs frame and row starts at the port and frame starts at the writer.
module start_probe;

  int cycle = 0;
  int log_file;
  string trace;

  // P: a frame-start word at the pins
  // R: a row-start word at the pins
  // S: a frame start at the contour writer's offer stage, where it decides a clean or interrupted frame
  always @(posedge zel_tb.dut.clk_pix) begin
    cycle <= cycle + 1;
    if (log_file != 0) begin
      if (zel_tb.dut.pix_valid && zel_tb.dut.pix_frame_start && zel_tb.dut.pix_row_start) begin
        $fdisplay(log_file, "P %0d", cycle);
      end
      if (zel_tb.dut.pix_valid && !zel_tb.dut.pix_frame_start && zel_tb.dut.pix_row_start) begin
        $fdisplay(log_file, "R %0d", cycle);
      end
      if (zel_tb.dut.u_contour.u_writer.is_frame_start) begin
        $fdisplay(log_file, "S %0d %0d", cycle, zel_tb.dut.u_contour.u_writer.fifo_ready);
      end
    end
  end

  initial begin
    log_file = 0;
    if ($value$plusargs("probe=%s", trace)) begin
      log_file = $fopen(trace, "w");
    end
  end

  final begin
    if (log_file != 0) begin
      $fclose(log_file);
    end
  end

endmodule
