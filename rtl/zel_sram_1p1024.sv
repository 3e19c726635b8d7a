// Single-port 1024 x 32 SRAM with its read data registered at the macro.
module zel_sram_1p1024 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [9:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  zel_pkg::bist_req_t bist
);

  logic [31:0] dout;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (!write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist.en),
    .A_BIST_MEN (bist.men),
    .A_BIST_WEN (bist.wen),
    .A_BIST_REN (bist.ren),
    .A_BIST_ADDR(bist.addr),
    .A_BIST_DIN (bist.din),
    .A_BIST_BM  ({32{1'b1}})
  );

  // Read data register, placed at the macro's pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
