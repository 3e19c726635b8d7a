// Frame-store write bus, two register stages with no reset and no clock gate.
module zel_pass_through (
  input  logic clk,
  input  logic [127:0] in_data,
  input  logic [15:0] in_byte_enable,
  input  logic in_valid,
  output logic [127:0] out_data,
  output logic [15:0] out_byte_enable,
  output logic out_valid
);

  // The stages have no reset so that a pixel-clock reset never drops a frame-store write.
  logic [144:0] stage1;
  logic [144:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= {in_valid, in_byte_enable, in_data};
    stage2 <= stage1;
  end

  assign out_data = stage2[127:0];
  assign out_byte_enable = stage2[143:128];
  assign out_valid = stage2[144];

endmodule
