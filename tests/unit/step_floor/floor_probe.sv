// Second top beside the top-level testbench that logs where each frame's step floor is taken.
module floor_probe;

  int cycle = 0;
  int log_file;
  string trace;

  // F: a frame start taken at the front, with the floor it copies into the shadow register
  // W: a frame start leaving the slot sequencer
  // C: a frame start at the contour writer, with the shadow value it takes
  // V: a cycle with a candidate at the contour writer, with the floor in force and each lane's step
  always @(posedge zel_tb.dut.clk_pix) begin
    cycle <= cycle + 1;
    if (log_file != 0 && zel_tb.dut.rst_pix_sync_n) begin
      if (zel_tb.dut.u_front.u_input.new_frame) begin
        $fdisplay(log_file, "F %0d %0d", cycle, zel_tb.dut.u_front.u_input.pending_step_min);
      end
      if (zel_tb.dut.u_front.detect_tag.frame_start) begin
        $fdisplay(log_file, "W %0d", cycle);
      end
      if (zel_tb.dut.u_contour.tag.frame_start) begin
        $fdisplay(log_file, "C %0d %0d", cycle, zel_tb.dut.u_contour.step_min);
      end
      if (zel_tb.dut.u_contour.tag.slot && (zel_tb.dut.u_contour.lanes[0].valid || zel_tb.dut.u_contour.lanes[1].valid)) begin
        $fdisplay(log_file, "V %0d %0d %0d %0d %0d %0d", cycle, zel_tb.dut.u_contour.step_floor,
                  zel_tb.dut.u_contour.lanes[0].valid, zel_tb.dut.u_contour.lanes[0].step,
                  zel_tb.dut.u_contour.lanes[1].valid, zel_tb.dut.u_contour.lanes[1].step);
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
