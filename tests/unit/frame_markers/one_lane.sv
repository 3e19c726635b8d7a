// Builds the top-level testbench's block with one moment lane.
module one_lane;

  defparam zel_tb.dut.MOMENT_LANES = 1;

endmodule
